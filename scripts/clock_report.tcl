source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/lane_spread.tcl

set database $::env(DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "[file dirname [info script]]/../constraints/func.sdc"}]

# LIMITS
set insertion_limit 350.0
set skew_limit 80.0
set lane_spread_limit 40.0

# CORNER SESSIONS
# With both corners in one session the timer can mix their latencies, so each
# corner is measured by a fresh session of this script.
if {![info exists ::env(CORNER)]} {
  set status 0
  foreach corner {ss ff} {
    set command [list env CORNER=$corner openroad -no_init -exit [info script] 2>@1]
    if {[catch {exec {*}$command} output]} {
      set status 1
    }
    foreach line [split $output \n] {
      if {[regexp {^(CLOCK|LANE|FAIL|ERROR|Error)} $line]} {
        puts $line
      }
    }
  }
  puts [expr {$status ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]
  exit $status
}

set corner $::env(CORNER)
set failures 0
proc fail {message} {
  global corner failures
  puts "FAIL $corner $message"
  incr failures
}

if {[catch {
  read_db $database
  foreach lib [concat [kit_libs [string toupper $corner] {LVT RVT SLVT}] $macro_libs] {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
} message]} {
  puts "ERROR $corner cannot read the design: $message"
  exit 1
}

# LATENCIES
# The late arrival of the active edge at every sequential clock pin, with the
# edge time taken off.
proc latency {pin clock} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set edge [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    return ""
  }
  # The clock object gives its edge times in seconds; the arrivals are in the
  # SDC's unit (ps). A first version left the seconds unconverted, so the
  # falling edge (1e-9) was not taken off.
  set waveform [[sta::find_clock $clock] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
  return [expr {$arrival - $edge_time}]
}

set latencies [dict create core_clk {} core_clk_macro {} cap_clk {}]
foreach pin [all_registers -clock_pins] {
  # Clock gates are tree cells, not registers: their clock pins lead the
  # registers by the gated branch's delay by design.
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  set name [get_full_name $pin]
  if {[llength $clocks] != 1} {
    fail "$name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_property [lindex $clocks 0] full_name]
  set value [latency $pin $clock]
  if {$value eq ""} {
    fail "$name has no clock arrival"
    continue
  }
  set group $clock
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    set group ${clock}_macro
  }
  dict lappend latencies $group [list $value $name]
}

# Every macro clock pin must be on the core_clk tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    fail "[$inst getName]/clk is not connected"
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  if {[llength [get_property $pin clocks]] == 0} {
    fail "[$inst getName]/clk is reached by no clock"
  }
}

proc summary {entries} {
  set values [lsort -real -index 0 $entries]
  set sum 0.0
  foreach entry $values {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

# CORE_CLK
foreach group {core_clk core_clk_macro cap_clk} {
  if {[llength [dict get $latencies $group]] == 0} {
    fail "$group reaches no sequential clock pin"
  }
}
if {$failures > 0} {
  puts "ERROR $corner $failures pins could not be measured"
  exit 1
}

lassign [summary [dict get $latencies core_clk]] early late mean
lassign [summary [dict get $latencies core_clk_macro]] macro_early macro_late macro_mean
set register_skew [expr {[lindex $late 0] - [lindex $early 0]}]
set macro_skew [expr {[lindex $macro_late 0] - [lindex $macro_early 0]}]
set all_late [expr {max([lindex $late 0], [lindex $macro_late 0])}]
set all_early [expr {min([lindex $early 0], [lindex $macro_early 0])}]
set total_skew [expr {$all_late - $all_early}]
set lead [expr {$mean - $macro_mean}]

puts [format "CLOCK %s core_clk registers %d insertion %.1f skew %.1f mean %.1f (earliest %s, latest %s)" \
  $corner [llength [dict get $latencies core_clk]] [lindex $late 0] $register_skew $mean [lindex $early 1] [lindex $late 1]]
puts [format "CLOCK %s core_clk macros %d insertion %.1f skew %.1f mean %.1f lead %.1f (earliest %s, latest %s)" \
  $corner [llength [dict get $latencies core_clk_macro]] [lindex $macro_late 0] $macro_skew $macro_mean $lead \
  [lindex $macro_early 1] [lindex $macro_late 1]]
puts [format "CLOCK %s core_clk overall skew %.1f" $corner $total_skew]
if {$all_late > $insertion_limit} {
  fail [format "core_clk insertion %.1f ps over %.0f" $all_late $insertion_limit]
}
foreach {label value} [list registers $register_skew macros $macro_skew overall $total_skew] {
  if {$value > $skew_limit} {
    fail [format "core_clk skew over %s %.1f ps over %.0f" $label $value $skew_limit]
  }
}

# CAP_CLK
lassign [summary [dict get $latencies cap_clk]] early late mean
puts [format "CLOCK %s cap_clk registers %d insertion %.1f skew %.1f mean %.1f" \
  $corner [llength [dict get $latencies cap_clk]] [lindex $late 0] [expr {[lindex $late 0] - [lindex $early 0]}] $mean]
if {[lindex $late 0] > $insertion_limit} {
  fail [format "cap_clk insertion %.1f ps over %.0f" [lindex $late 0] $insertion_limit]
}

# CAPTURE LANES
# The lane figures come from the procedures of the capture report, so both
# reports print the same spread and slack for a lane.
set problems {}
set records [dict create]
foreach record [lane_bit_records problems] {
  lassign $record lane bit edge flop data_late clock_late data_early clock_early setup hold
  dict set records $lane $bit $edge [bit_figures $data_late $clock_late $data_early $clock_early $setup $hold]
}
foreach problem $problems {
  fail $problem
}
foreach {lane tributary} $capture_lanes {
  set figures [expr {[dict exists $records $lane] ? [dict get $records $lane] : {}}]
  lassign [lane_figures $figures] spread_late spread_early setup hold missing
  if {[llength $missing] > 0} {
    fail "lane $lane has no figures for [llength $missing] bits and edges"
    continue
  }
  puts [lane_line $corner $lane $spread_late $spread_early $setup $hold]
  set spread [expr {max($spread_late, $spread_early)}]
  if {$spread > $lane_spread_limit} {
    fail [format "lane %d skew spread %.1f ps over %.0f" $lane $spread $lane_spread_limit]
  }
}

exit [expr {$failures > 0}]
