source [file dirname [info script]]/kit.tcl

# TIMING ECO ON THE ROUTED DATABASE
# Two sessions, one a mode (the timer holds one mode's constraints at a time):
#   MODE=func   slew, capacitance, setup and hold repair; the changed nets lose
#               their wires; no routing.
#   MODE=shift  hold repair in the shift mode, then a new global route and a
#               detailed route of every signal net along its guides.
# IN and OUT are databases. Timing uses parasitics extracted from the routed
# wires with the kit's rules; nets without wires (those changed in the func
# session) are taken without wire. New and changed cells are legalized with
# every other cell locked. A trial that rerouted only the changed nets in a
# new session stopped with broken connectivity on untouched nets and a crash.

set top seymouria_dpd
set mode $::env(MODE)
set out [file dirname $::env(OUT)]
file mkdir $out

read_db $::env(IN)
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source [file dirname [info script]]/extract.tcl
proc extract {} {
  global out mode
  extract_to_spef $out/$mode.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $out/$mode.spef
  }
}
extract
puts "ECO $mode BEFORE"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# SNAPSHOT
# Each instance's master and place, to find what the repair changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global router follows every netlist change from here on; without it a
# trial crashed in the router's callback on the first cell swap.
global_route -start_incremental
# The shift session routes the whole block again, which moved setup by up to
# 33 ps and hold by 15 ps in a trial, so both repairs keep margins for it.
if {$mode eq "func"} {
  repair_design -slew_margin 35 -cap_margin 20
  repair_timing -setup -setup_margin 25 -repair_tns 100
}
repair_timing -hold -hold_margin 15

# LEGALIZATION
# Only new and resized cells may move: every other cell is locked for the
# detailed placer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every signal net on a new, resized or moved cell loses its wires.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $mode: $changed cells new, resized or moved, [dict size $nets] nets unrouted"
global_route -end_incremental -allow_congestion -congestion_report_file $out/eco_${mode}_incremental.rpt
global_connect

if {$mode eq "func"} {
  puts "ECO func AFTER (changed nets without wire)"
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(OUT)
  exit 0
}

# ROUTING
# Every signal wire is taken off, and the block is routed again, globally and
# in detail.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/eco_congestion.rpt -verbose
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
check_antennas -report_file $out/eco_antenna.rpt
global_connect
# The database is written before the extraction, which drops the router's
# patches: a trial that wrote it after lost six M2 shapes from its GDS.
write_db $::env(OUT)

extract
puts "ECO $mode AFTER"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
