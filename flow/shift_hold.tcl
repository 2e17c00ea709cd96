source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/shift_hold
file mkdir $out

read_db $::env(BUILD)/cts/$top.odb
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN INPUT BUFFERS
# Every switching port needs a buffer at its pin. The stitch stage joins each
# scan_in port straight to its chain's first flop, and only hold repair put a
# buffer on most of them. A first sign-off run found scan_in[5] and
# scan_in[14] still meeting a flop. Each scan_in port without a buffer as its
# only load gets a BUFx2 at the pin.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name scan_in_buffer_[incr port_buffers]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set branch [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
puts "$port_buffers scan_in ports buffered"
detailed_placement
global_connect

# SHIFT MODE HOLD
# In the shift mode scan_clk drives both trees, and scan_en is free, so the
# timer checks hold between the cap_clk tree (about 145 ps of insertion) and
# the core_clk tree (about 315 ps): chain hops between the two domains, and
# the functional crossings into the synchronizers, which are cut in the func
# mode. The other stages repair in the func mode only, and a first sign-off
# run found 258 shift hold misses at SS, the worst -207 ps. Hold is repaired
# here with the shift constraints and placement parasitics. Setup has 10 ns
# in this mode. A margin of 20 ps took 7,511 buffers in a trial, nearly all
# for scan hops with 0 to 20 ps of slack, so the margin is 5 ps and the last
# misses after routing are left to the repair of the routed database.
# With the tree built, the port delays count from the mean clock arrival, as
# in sign-off. Without it a trial counted them from the ideal edge and read
# 15,629 false hold misses at the scan enable pins.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "BEFORE"
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement
puts "AFTER"
report_worst_slack -min
report_tns -min
report_worst_slack -max
check_placement -verbose
global_connect

write_db $out/$top.odb
