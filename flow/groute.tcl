source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/groute
file mkdir $out

read_db $::env(BUILD)/shift_hold/$top.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals use M2 to M7 and the clock tree M6 and M7 (flow/setup.tcl). A quarter
# of each layer's tracks is held back for the detailed router, as the kit's
# own setting does.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt \
  -allow_congestion -verbose
estimate_parasitics -global_routing

puts "BEFORE REPAIR"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# REPAIR ON GLOBAL ROUTES
# The routed wires replace the placement estimate. The changed and new cells
# are routed again incrementally. A first trial ended at -34 ps of setup after
# one round, since hold buffers, legalization and the new routes moved paths
# that setup repair had closed; a second round takes up what the first left.
# The hold margin is the 99th percentile of the global-route estimate's
# error against the routed extraction at the scan inputs, at FF in the func
# mode (runs/hold_recovery.rst, margin correlation). A direct scan hop has
# about 17 ps of its own, so the 20 ps of release 1.0 padded nearly every
# one of them. repair_timing applies one margin to every endpoint, the scan
# inputs included, so the other endpoints get the same 12 ps (their 99th
# percentile is 18 ps, their 90th 7.5 ps); the ECO repairs their tail on the
# routed extraction.
source [file dirname [info script]]/hold.tcl
set scan_hold_margin 12
set hold_margin 12
foreach round {1 2} {
  global_route -start_incremental
  # Slew, capacitance, setup and hold keep margins for the routed wires. With
  # margins of 20% on slew and none on setup, routed layouts had 75 to 78
  # pins over the 320 ps slew limit at SS, and setup read 13.5 ps worse than
  # at global route. The hold margins are set above.
  repair_design -slew_margin 35 -cap_margin 20
  repair_timing -setup -setup_margin 25 -repair_tns 100
  scan_hop_hold $scan_hold_margin {} 1
  set lane_guard [protect_nets [lane_nets]]
  repair_timing -hold -hold_margin $hold_margin
  release_nets $lane_guard
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_round$round.rpt
  estimate_parasitics -global_routing
  puts "ROUND $round"
  report_worst_slack -max
  report_worst_slack -min
}

puts "AFTER REPAIR"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_db $out/$top.odb
