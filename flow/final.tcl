source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/final
file mkdir $out

read_db $::env(BUILD)/eco/$top.odb
source [file dirname [info script]]/setup.tcl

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
