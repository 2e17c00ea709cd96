source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/cts
file mkdir $out

read_db $::env(BUILD)/stitch/$top.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK MUXES
# Synthesis flattened each dpd_clock_mux into one AO21 whose A2 input is the
# clock pin. Global placement pulled both into the core, so each is moved
# beside its pin, one row inside the core, and legalized from there.
set core [$block getCoreArea]
set clock_muxes {}
foreach port {core_clk cap_clk} {
  set pin [$block findBTerm $port]
  set loads [[$pin getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port should feed exactly its clock mux, found [llength $loads] loads"
  }
  set mux [[lindex $loads 0] getInst]
  lassign [center $pin] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$mux getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y - $row_height, [$core yMax] - $row_height))}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  lappend clock_muxes $mux
  puts "clock mux [$mux getName] for $port placed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
detailed_placement
estimate_parasitics -placement

# SCAN CLOCK BRANCH
# scan_clk is held in this mode and is no clock here, so its gate at the left
# edge drives both clock muxes unbuffered across the die. It is buffered as a
# signal net with the case analysis released for this step only.
unset_case_analysis [get_ports scan_clk]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports test_mode]

# MACRO CLOCK PINS
# The tree builder would give the fakerams a macro tree of their own, clocked
# well apart from the flops. Their pins are taken off the tree here and hung
# on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  lappend macro_pins [list $clock_pin [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}
puts "[llength $macro_pins] macro clock pins taken off the tree"

# TREE
# Without -apply_ndr none, repair_timing later stops with ODB-0445. The kit
# LEFs have no CKINVDC cell, which the tree builder takes for dummy loads.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# MACRO CLOCK LEAD
# Each macro pin joins the tree net whose estimated arrival at the pin lies
# nearest 30 ps before the mean register arrival. The lead covers most of the
# 55 ps hold of the fakeram inputs at the fast corner. Only nets on the
# ungated path from the macro's former net are candidates, and the estimate
# adds the Elmore delay of a straight M5 wire.
set macro_lead 30.0
set wire_ohm_per_um 19.0
set wire_ff_per_um 0.2

set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e20} continue
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
}
if {$register_count == 0} {
  error "no register clock pin has an arrival"
}
set register_mean [expr {$register_sum / $register_count}]
set target [expr {$register_mean - $macro_lead}]
puts [format "mean register clock arrival %.1f ps, macro target %.1f ps" $register_mean $target]

proc tree_nets {root} {
  set nets [list $root]
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set branch [[$inst findITerm Y] getNet]
        if {$branch ne "NULL" && [lsearch -exact $nets $branch] < 0} {
          lappend nets $branch
          lappend next $branch
        }
      }
    }
    set frontier $next
  }
  return $nets
}

set candidates {}
foreach {pin_and_net} $macro_pins {
  lassign $pin_and_net clock_pin net_name
  if {![dict exists $candidates $net_name]} {
    set nets {}
    foreach net [tree_nets [$block findNet $net_name]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set arrival [get_property $driver_pin arrival_max_rise]
      lappend nets [list $net [center [$driver getInst]] $arrival]
    }
    dict set candidates $net_name $nets
  }
  lassign [center [$clock_pin getInst]] macro_x macro_y
  set pin_box [$clock_pin getBBox]
  set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_error 1e30
  foreach candidate [dict get $candidates $net_name] {
    lassign $candidate net location arrival
    set length [expr {(abs([lindex $location 0] - $macro_x) + abs([lindex $location 1] - $macro_y)) / double($dbu)}]
    set wire [expr {0.5 * $wire_ohm_per_um * $wire_ff_per_um * $length * $length * 1e-3}]
    set estimate [expr {$arrival + $wire}]
    if {abs($estimate - $target) < $best_error} {
      set best_error [expr {abs($estimate - $target)}]
      set best [list $net $estimate $length]
    }
  }
  lassign $best net estimate length
  $clock_pin connect $net
  puts [format "%-24s on %-28s %6.1f um, estimated %.1f ps" [[$clock_pin getInst] getName] [$net getName] $length $estimate]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# PORT BUDGETS ON THE BUILT TREE
# The constraints are read again so that the port delays take the register
# nearest the mean clock arrival as their reference pin.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -repair_tns 100
# Hold in the block reads a few ps better than in flat timing at the top, so
# a margin of 10 ps is kept.
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

global_connect

write_db $out/$top.odb
