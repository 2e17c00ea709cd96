source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/../flow/model_wrapper.tcl

set top seymouria_dpd
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$::env(BUILD)/views"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(BUILD)/final/$top.odb"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
# LOAD (fF) times both sides with that load on every output in place of
# the constraints' 10 fF, in a work folder of its own. The models are
# matched to the flat block at 10 fF only, so at another load the
# differences are a study of the model's error, not a check: they are
# printed as NOTE lines and only a failed session or a missing input fails.
set load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : ""}]
set work [expr {$load eq "" ? "$views/model_check" : "$views/model_load_$load"}]
# TOLERANCES (ps)
# Check arcs and insertion are carried into the model as timed. The
# clock-to-output tables of the late and the early library are moved onto
# the flat block's latest and earliest arrivals at the constraints' output
# load (flow/views.tcl), so at that load only table interpolation may differ.
set tolerances {setup 2.0 hold 2.0 latency 2.0 output_max 2.0 output_min 2.0}

# SESSIONS
# The flat block and the model are timed in sessions of their own, one
# corner each, with the same constraints: the func SDC copy that the model
# was written from (no port driver). It is read before the clocks are
# propagated, so the port delays count from the clock at the block's pin,
# which is where the model's arcs start.
if {![info exists ::env(SIDE)]} {
  file mkdir $work
  set inputs [list $database $views/$top.spef $views/$top.v $views/$top.func_model.sdc]
  foreach corner $corners {
    lappend inputs $views/${top}_$corner.lib $views/${top}_${corner}_early.lib
  }
  foreach path $inputs {
    if {![file isfile $path]} {
      puts "FAIL input: $path does not exist"
      exit 1
    }
  }

  # Wrapper around the model, with the block's own ports
  write_model_wrapper $top $views/$top.v $work/wrapper.v scripts/check_timing_model.tcl

  foreach corner $corners {
    foreach side {flat model} {
      set tool [expr {$side eq "flat" ? "openroad" : "sta"}]
      set log $work/${side}_$corner.log
      if {[catch {exec env SIDE=$side CORNER=$corner VIEWS=$views DB=$database LOAD=$load \
          $tool -no_init -exit [info script] > $log 2>@1}]} {
        puts "FAIL $side $corner: the timing session failed (see $log)"
        exit 1
      }
    }
  }
} else {
  set side $::env(SIDE)
  set corner $::env(CORNER)
  # The kit's or the model's Liberty is read first, since the first library
  # sets the SDC's units (ps) and the fakeram views are in ns.
  if {$side eq "flat"} {
    set_thread_count 4
    foreach lib [concat [kit_libs [string toupper $corner] {LVT RVT SLVT}] $macro_libs] {
      read_liberty $lib
    }
    read_db $database
    read_spef $views/$top.spef
    set pins [get_ports *]
  } else {
    # The late library times the latest arrivals, the early one the earliest.
    read_liberty -max $views/${top}_$corner.lib
    read_liberty -min $views/${top}_${corner}_early.lib
    foreach lib $macro_libs {
      read_liberty $lib
    }
    read_verilog $work/wrapper.v
    link_design ${top}_model
    set pins [get_pins model/*]
  }
  read_sdc $views/$top.func_model.sdc
  if {$load ne ""} {
    set_load $load [all_outputs]
  }
  set_propagated_clock [all_clocks]
  # The model is written with every derate set aside, so both sides are
  # timed without them.
  unset_timing_derate
  # The bounds on the reset pins and on the crossings ignore clock latency,
  # which no model arc can hold, since its margins count from the clock pin.
  # Both sides drop them and compare plain clocked checks.
  unset_path_exceptions -setup -from [get_ports {core_rst_n cap_rst_n}]
  unset_path_exceptions -setup -from [get_clocks cap_clk] -to [get_clocks core_clk]
  unset_path_exceptions -setup -from [get_clocks core_clk] -to [get_clocks cap_clk]

  set table [open $work/${side}_$corner.txt w]
  foreach pin $pins {
    puts $table [list port [regsub {^model/} [get_full_name $pin] {}] [get_property $pin direction]]
  }

  # INPUTS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach from {rise fall} {
      foreach end [find_timing_paths -${from}_from $port -path_delay min_max \
          -group_path_count 1000 -endpoint_path_count 8] {
        set edge [$end target_clk_edge]
        set clock [expr {$edge eq "NULL" ? "none" : "[get_name [$edge clock]][$edge transition]"}]
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        puts $table [list $check $name $from $clock [expr {[$end slack] * 1e12}]]
      }
    }
  }

  # OUTPUTS
  # Each launching clock edge and output transition is asked for on its own,
  # so that no endpoint's paths of one kind hide those of another.
  foreach clock [all_clocks] {
    foreach from {rise fall} mark {^ v} {
      foreach min_max {min max} {
        foreach to {rise fall} {
          foreach end [find_timing_paths -${from}_from $clock -${to}_to [all_outputs] \
              -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1] {
            set check [expr {$min_max eq "max" ? "output_max" : "output_min"}]
            puts $table [list $check [get_full_name [$end pin]] $to [get_name $clock]$mark \
              [expr {[$end slack] * 1e12}]]
          }
        }
      }
    }
  }

  # CLOCK INSERTION
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 3
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
        continue
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late] && $edge ne ""} {
        puts $table [list latency [get_name $clock] $edge min $early]
        puts $table [list latency [get_name $clock] $edge max $late]
      }
    }
  }
  close $table
  exit 0
}

# COMPARISON
set failed 0
proc result {passed text} {
  global failed load
  if {$load ne ""} {
    puts "NOTE load $load fF: $text"
    return
  }
  if {!$passed} {
    set failed 1
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc listing {items {limit 5}} {
  set more [expr {[llength $items] > $limit ? " and [expr {[llength $items] - $limit}] more" : ""}]
  return "[join [lrange $items 0 [expr {$limit - 1}]] {, }]$more"
}

# LIBRARY PAIR
# The early library is the late one with other clock-to-output tables. A
# tool that reads one library for both bounds takes every arc from it, and
# with the pair read as -max and -min the hold arcs come from the early one
# and the setup arcs from the late one, so neither library's other arcs are
# timed above. They must be equal: every line outside the values of
# clock-to-output tables (and the library's name and header) is compared.
foreach corner $corners {
  set tag [string toupper $corner]
  set texts {}
  foreach path [list $views/${top}_$corner.lib $views/${top}_${corner}_early.lib] {
    set channel [open $path]
    lappend texts [split [read $channel] \n]
    close $channel
  }
  lassign $texts late early
  set differences {}
  if {[llength $late] != [llength $early]} {
    lappend differences "[llength $late] lines against [llength $early]"
  }
  set pin ""
  set type ""
  set count [expr {min([llength $late], [llength $early])}]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $late $i]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    }
    regexp {timing_type : (\w+);} $line -> type
    if {$line eq [lindex $early $i]} {
      continue
    }
    if {$i < 2 && [regexp {^(/\*|library \()} $line]} {
      continue
    }
    if {$type in {rising_edge falling_edge} && [regexp {^\s*values\(} $line]
        && [regexp {^\s*values\(} [lindex $early $i]]} {
      continue
    }
    lappend differences "line [expr {$i + 1}] (pin $pin, $type)"
  }
  result [expr {![llength $differences]}] \
    "$tag late and early libraries equal outside the clock-to-output tables[expr {[llength $differences] ? ": differ at [listing $differences]" : ""}]"
}

set labels {setup "setup" hold "hold" output_max "clock-to-output (late)" output_min "clock-to-output (early)" latency "clock insertion"}
puts "NOTE tolerances (ps) $tolerances; both sides without derates"
foreach corner $corners {
  foreach side {flat model} {
    set values($side) [dict create]
    set ports($side) [dict create]
    set timed($side) {}
    set channel [open $work/${side}_$corner.txt]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} {
        continue
      }
      if {[lindex $line 0] eq "port"} {
        dict set ports($side) [lindex $line 1] [lindex $line 2]
        continue
      }
      set key [lrange $line 0 end-1]
      set value [lindex $line end]
      if {![dict exists $values($side) $key] || $value < [dict get $values($side) $key]} {
        dict set values($side) $key $value
      }
      if {[lindex $line 0] ne "latency"} {
        lappend timed($side) [lindex $line 1]
      }
    }
    close $channel
  }
  set tag [string toupper $corner]
  set comparison [open $work/compare_$corner.txt w]

  # Ports
  set differ {}
  set supplies {}
  foreach name [lsort -unique [concat [dict keys $ports(flat)] [dict keys $ports(model)]]] {
    foreach side {flat model} {
      if {![dict exists $ports($side) $name]} {
        lappend differ "$name missing in the $side view"
      }
    }
    if {[dict exists $ports(flat) $name] && [dict exists $ports(model) $name]
        && [dict get $ports(flat) $name] ne [dict get $ports(model) $name]} {
      if {[dict get $ports(flat) $name] in {power ground}} {
        lappend supplies "$name [dict get $ports(model) $name]"
      } else {
        lappend differ "$name [dict get $ports(flat) $name] against [dict get $ports(model) $name]"
      }
    }
  }
  if {[llength $supplies]} {
    puts "NOTE $tag supply ports that the model declares as signal pins: [join $supplies {, }]"
  }
  result [expr {![llength $differ]}] "$tag ports: [dict size $ports(flat)] flat, [dict size $ports(model)] in the model[expr {[llength $differ] ? ": [listing $differ]" : ""}]"
  set untimed {}
  foreach name [dict keys $ports(flat)] {
    if {$name ni $timed(flat) && $name ni $timed(model)} {
      lappend untimed $name
    }
  }
  puts "NOTE $tag untimed on both sides in func: [join [lsort $untimed] {, }]"

  # Arcs
  foreach check {setup hold output_max output_min latency} {
    set tolerance [dict get $tolerances $check]
    set count 0
    set worst 0.0
    set faults {}
    set keys [lsort -unique [concat [dict keys $values(flat)] [dict keys $values(model)]]]
    foreach key $keys {
      if {[lindex $key 0] ne $check} {
        continue
      }
      incr count
      set label [join [lrange $key 1 end] " "]
      if {![dict exists $values(flat) $key]} {
        lappend faults "$label only in the model"
      } elseif {![dict exists $values(model) $key]} {
        lappend faults "$label missing in the model"
      } else {
        set flat [dict get $values(flat) $key]
        set model [dict get $values(model) $key]
        set difference [expr {$model - $flat}]
        if {$check in {output_max output_min}} {
          set group [expr {[string match scan_out* [lindex $key 1]] ? "scan_out" : "other outputs"}]
          if {![info exists output_worst($group)] || abs($difference) > abs($output_worst($group))} {
            set output_worst($group) $difference
          }
        }
        puts $comparison [format "%-60s %10.2f %10.2f %8.2f" $key $flat $model $difference]
        if {abs($difference) > abs($worst)} {
          set worst $difference
        }
        if {abs($difference) > $tolerance} {
          lappend faults [format "%s flat %.1f model %.1f ps" $label $flat $model]
        }
      }
    }
    set text [format "%s %s: %d items, worst difference %.2f ps" $tag [dict get $labels $check] $count $worst]
    foreach fault $faults {
      puts $comparison "FAIL $check $fault"
    }
    result [expr {$count > 0 && ![llength $faults]}] "$text[expr {[llength $faults] ? ": [listing $faults]" : ""}]"
  }

  close $comparison
  if {$load ne ""} {
    foreach group {"other outputs" scan_out} {
      if {![info exists output_worst($group)]} {
        puts "FAIL $tag $group: no clock-to-output item compared"
        set failed 1
        continue
      }
      puts [format "NOTE load %s fF: %s clock-to-output on %s, worst difference %.2f ps" \
        $load $tag $group $output_worst($group)]
    }
    array unset output_worst
  }

  # Capture lanes
  set lanes [lsort -dictionary [lsearch -all -inline [dict keys $ports(flat)] cap_lane*]]
  set gaps {}
  foreach lane $lanes {
    foreach check {setup hold} {
      foreach edge {cap_clk^ cap_clkv} {
        foreach from {rise fall} {
          foreach side {flat model} {
            if {![dict exists $values($side) [list $check $lane $from $edge]]} {
              lappend gaps "$lane $from $check $edge ($side)"
            }
          }
        }
      }
    }
  }
  result [expr {[llength $lanes] == 36 && ![llength $gaps]}] \
    "$tag capture lanes: [llength $lanes] lane ports, setup and hold at both cap_clk edges[expr {[llength $gaps] ? ", missing [listing $gaps]" : ""}]"
}
exit $failed
