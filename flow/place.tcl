source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/place
file mkdir $out

read_db $::env(BUILD)/pdn/$top.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
# The functional constraints hold scan_en at 0, which would leave its net of
# some 9,000 scan flops unbuffered. It is released here so that repair_design
# builds its tree for scan shift.
unset_case_analysis [get_ports scan_en]

# NETLIST CLEANUP
# Synthesis buffers are removed so that the placer sees the real fanout, and
# every switching port gets its own buffer at the pin.
remove_buffers
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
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

write_db $out/$top.odb
write_def $out/$top.def
