source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/final
file mkdir $out

read_db $::env(BUILD)/eco/$top.odb
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# CAPTURE LANE DATA PATHS
# The capture report of route-5 read lane 0 at 41.3 ps of data-to-clock
# spread at SS against the limit of 40: the rising-edge flops of bits 3 and
# 5 and of the valid sit behind one more RVT hold buffer after the lane gate
# than bit 1 does (the other bits were not traced). On the routed route-5
# database those flops kept 44 to 59 ps of hold slack in the shift mode at
# FF. A session on route-5 read lane 0 at 27 ps of rising-edge spread at SS
# with three of them swapped, and their shift hold at FF 4 ps lower. Every
# buffer behind a lane gate is therefore swapped to its SLVT twin. Those
# between the pin and the gate are swapped too, so that an extra hold cell on
# one bit there adds only the SLVT delay to the spread. The stage stops on a
# lane path that holds any other cell.
source [file dirname [info script]]/lane_walk.tcl
lassign [lane_walk $block] lane_swaps_ahead lane_swaps_behind
puts "$lane_swaps_behind buffers behind the capture lane gates and $lane_swaps_ahead ahead of them swapped to SLVT"

# FILL
# Decap and filler cells close the rows after routing. They have no signal
# pins, so the routing stays as it is. The filler placer wants fill of each
# threshold implant that the rows hold, so every flavour is offered.
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
