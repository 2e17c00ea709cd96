# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 50 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# test_mode high puts scan_clk at the root of both clock trees through the
# clock muxes and lets the reset pins bypass their synchronizers. scan_en
# stays free, so shift and capture paths are both timed at scan_clk.
set_case_analysis 1 [get_ports test_mode]
# core_clk and cap_clk stop at the clock muxes in this mode. Holding them makes
# the stop explicit, so the pins are not taken for inputs without a delay.
set_case_analysis 0 [get_ports {core_clk cap_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram Liberty is typical only, so the macros are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN_CLK PORTS
# The tester drives and strobes every port at 30% of the scan_clk period
# (3000 ps). In this mode the functional ports are plain tester pins on
# scan_clk registers, and core_rst_n and cap_rst_n reach the registers directly
# through the reset bypass, so they take the same budget as the scan ports.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$scan_outside -max 3000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 3000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

set tester_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready drv_ready cap_lane*_data* cap_lane*_valid core_rst_n cap_rst_n}]
set tester_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid drv_data* drv_valid drv_first drv_last}]
set_input_delay {*}$scan_outside -max 3000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 3000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs
