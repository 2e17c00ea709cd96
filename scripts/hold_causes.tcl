source [file dirname [info script]]/../flow/kit.tcl

set step $::env(STEP)
set out $::env(OUT)
file mkdir $out

read_db $::env(DB)
set block [ord::get_db_block]

proc buffer_inst {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

# HOLD BUFFER NAMES
if {$step eq "names"} {
  set lines {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend lines "[$inst getName],[[$inst getMaster] getName]"
    }
  }
  write_lines $out/names_$::env(TAG).csv $lines
  puts "[llength $lines] hold buffers in $::env(DB)"
  exit
}

# STRUCTURE
# Each hold buffer is followed forward through buffers and inverters to its
# first other loads, and backward through buffers to its driver. Most chains
# that end at a macro pass an inverter first.
if {$step eq "structure"} {
  set lines {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set driver ""
    set cursor $inst
    for {set depth 0} {$depth < 200} {incr depth} {
      set net [[$cursor findITerm A] getNet]
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        set ports [$net getBTerms]
        set driver [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "none"}]
        break
      }
      if {![buffer_inst [$source getInst]]} {
        set driver [pin_name $source]
        break
      }
      set cursor [$source getInst]
    }
    set loads {}
    set frontier [list $inst]
    while {[llength $frontier]} {
      set next {}
      foreach buffer $frontier {
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend next [$iterm getInst]
          } else {
            lappend loads "[pin_name $iterm]:[[[$iterm getInst] getMaster] getName]"
          }
        }
        foreach bterm [$net getBTerms] {
          lappend loads "port:[$bterm getName]:port"
        }
      }
      set frontier $next
    }
    lappend lines "[$inst getName],[[$inst getMaster] getName],$driver,[join $loads { }]"
  }
  write_lines $out/structure.csv $lines

  # Leaf buffer and tree of every register, from the clock muxes down.
  set lines {}
  foreach port {core_clk cap_clk} {
    set mux [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set frontier [list [list [[$mux findITerm Y] getNet] [$mux getName]]]
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach item $frontier {
        lassign $item net parent
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set source [$net getFirstOutput]
        set leaf [expr {$source eq "NULL" ? "none" : [[$source getInst] getName]}]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[regexp {^(SDF|DFF|fakeram)} $master]} {
            lappend lines "[$load getName],$master,$port,$leaf,$parent"
          } elseif {[regexp {^(BUF|ICG|INV)} $master]} {
            set pin [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            set output [[$load findITerm $pin] getNet]
            if {$output ne "NULL"} {
              lappend next [list $output $leaf]
            }
          }
        }
      }
      set frontier $next
    }
  }
  write_lines $out/registers.csv $lines
  exit
}

# TIMING SETUP
source [file dirname [info script]]/../flow/setup.tcl
set_thread_count 4
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
set_propagated_clock [all_clocks]

# HOLD BUFFER REMOVAL
# The list must never be empty, because remove_buffers without names strips
# every buffer, clock tree too.
if {$step eq "removed" || [info exists ::env(REMOVE)]} {
  set names {}
  if {[info exists ::env(REMOVE)]} {
    set channel [open $::env(REMOVE)]
    set names [split [string trim [read $channel]] \n]
    close $channel
  } else {
    foreach inst [$block getInsts] {
      if {[string match hold* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "no hold buffers to remove in $::env(DB)"
  }
  # remove_buffers takes the names as separate words. One list argument
  # matches nothing there and strips every buffer as well.
  set before [llength [$block getInsts]]
  remove_buffers {*}$names
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "remove_buffers took out $removed cells for [llength $names] hold buffers"
  }
  puts "$removed hold buffers removed"
}

# PARASITICS
if {[info exists ::env(SPEF)]} {
  set corners [expr {$::env(CORNER) eq "both" ? {ss ff} : [list $::env(CORNER)]}]
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  set corners {ss ff}
  # The router skips every net that has wires, and the parasitics step then
  # reads the guides kept from the flow. The wires and guides of the copy in
  # memory are dropped first, so that every net is routed again.
  foreach net [$block getNets] {
    $net clearGuides
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  puts "$routed nets global routed"
  if {$routed == 0} {
    error "global_route routed no net"
  }
} else {
  set corners {ss ff}
  estimate_parasitics -placement
}

# ENDPOINT SLACK
# Every hold endpoint below 200 ps at each corner, from one path search.
set start [clock seconds]
foreach corner [expr {$step eq "cell" ? {} : $corners}] {
  set lines {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max 200 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    set start_pin [get_full_name [get_property $path_end startpoint]]
    lappend lines [format "%s,%.2f,%s" [get_full_name [$path_end pin]] $slack $start_pin]
  }
  write_lines $out/endpoints_${::env(TAG)}_$corner.csv $lines
  puts "$corner: [llength $lines] hold endpoints under 200 ps"
}
puts "endpoint search [expr {[clock seconds] - $start}] s"

# SLACK THROUGH GATE INPUTS
# Loads that are not endpoints take the worst hold path through them.
if {[info exists ::env(PINS)]} {
  set channel [open $::env(PINS)]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  foreach corner $corners {
    set lines {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend lines "$name,missing,,"
        continue
      }
      set path_ends [find_timing_paths -path_delay min -corner $corner -through $pin \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends] == 0} {
        lappend lines "$name,unconstrained,,"
        continue
      }
      set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends {
        list [$path_end slack] $path_end
      }]] 0 1]
      lappend lines [format "%s,%.2f,%s,%s" $name [expr {[$worst slack] * 1e12}] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
    }
    write_lines $out/through_${::env(TAG)}_$corner.csv $lines
  }
  puts "through search done, [expr {[clock seconds] - $start}] s"
}

# SAMPLE PATHS
if {[info exists ::env(SAMPLES)]} {
  set channel [open $::env(SAMPLES)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line ,] class corner endpoint
    puts "SAMPLE $class $corner $endpoint"
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
      error "sample endpoint $endpoint matches [llength $pin] pins"
    }
    report_checks -path_delay min -corner $corner -to $pin \
      -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  }
  close $channel
}

# HOLD CELL DELAY
# One hold buffer that drives a scan input alone is measured as it is and
# with the delay cell in its place, at both corners.
if {[info exists ::env(CELL_TEST)]} {
  set inst [get_cells $::env(CELL_TEST)]
  set input [get_pins $::env(CELL_TEST)/A]
  set output [get_pins $::env(CELL_TEST)/Y]
  foreach master {BUFx2_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
    replace_cell $inst $master
    estimate_parasitics -placement
    foreach corner {ss ff} {
      puts "CELL $master $corner"
      report_dcalc -from $input -to $output -corner $corner -min -digits 2
    }
  }
}
