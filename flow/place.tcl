source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/place
file mkdir $out

read_db $::env(BUILD)/pdn/$top.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)

# NETLIST CLEANUP
# Synthesis buffers are removed so that the placer sees the real fanout, and
# every switching port gets its own buffer at the pin.
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so no repair would buffer its
# net of every scan flop, and repair_design alone strings it into a chain of
# some 30 buffers (3.4 ns, against 1.9 ns to a falling-edge flop in shift).
# The loads are split by recursive bisection into groups of at most 24, each
# group gets a buffer at its centre, and the buffers are grouped again until
# one buffer remains at the port. Upper levels drive long wires and take a
# larger buffer.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set by_x [lsort -integer -index 0 $loads]
  set by_y [lsort -integer -index 1 $loads]
  set width [expr {[lindex $by_x end 0] - [lindex $by_x 0 0]}]
  set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
  set sorted [expr {$width >= $height ? $by_x : $by_y}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc buffer_loads {net loads master size} {
  global block tree_count
  set groups [split_loads $loads $size]
  set inputs {}
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set name scan_enable_tree_[incr tree_count]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block $name]
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] [$buffer findITerm A]]
  }
  if {[llength $groups] > 1} {
    buffer_loads $net $inputs [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $size
  }
}

set block [ord::get_db_block]
set tree_count 0
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
buffer_loads $scan_enable $loads [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] 24
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# test_mode is held in both modes, so repair would skip its net and leave a
# 600 ps slew on the reset bypass muxes. It is released for this step only.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Clocks are still ideal, so only setup is repaired here. Hold waits for the tree.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_design_area

# Buffers added by repair join the supply nets only here.
global_connect

write_db $out/$top.odb
write_def $out/$top.def
