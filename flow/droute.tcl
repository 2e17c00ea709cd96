source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/droute
file mkdir $out

read_db $::env(BUILD)/groute/$top.odb
source [file dirname [info script]]/setup.tcl

# DETAILED ROUTE
# The router follows the global routes stored in the database and keeps to the
# same layers: signals M2 to M7, set in flow/setup.tcl. ASAP7's technology LEF has no antenna rules,
# so the antenna check below has nothing to repair; it runs so that the log
# shows it.
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/$top.odb
