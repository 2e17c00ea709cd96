# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cap_clk -period 2000 [get_ports cap_clk]
set_clock_uncertainty -setup 50 [get_clocks cap_clk]
set_clock_uncertainty -hold 8 [get_clocks cap_clk]

# MODE
# Functional mode holds test_mode low, so the clock muxes pass core_clk and
# cap_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low so that the clock gates follow their enables and every
# scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs only in scan shift. Holding it makes its stop at the clock
# muxes explicit, so the pin is not taken for an input without a delay.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeram Liberty is typical only, so the macros are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set config_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_input_delay {*}$core_outside -max 470 $config_inputs
set_input_delay {*}$core_outside -min 0 $config_inputs
set_output_delay {*}$core_outside -max 470 $config_outputs
set_output_delay {*}$core_outside -min 0 $config_outputs

set drive_inputs [get_ports drv_ready]
set drive_outputs [get_ports {drv_data* drv_valid drv_first drv_last}]
set_input_delay {*}$core_outside -max 430 $drive_inputs
set_input_delay {*}$core_outside -min 0 $drive_inputs
set_output_delay {*}$core_outside -max 430 $drive_outputs
set_output_delay {*}$core_outside -min 0 $drive_outputs

# The scan ports reach the chain ends only once the chains are stitched, and
# carry nothing in this mode. They keep 30% of the core_clk period (rounded up
# to 283 ps) so that the chain ends stay timed, and a chain head on cap_clk
# falls under the crossing bound below.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 283 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 283 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# CAP_CLK PORTS
# Every lane bit is stable from 300 ps before to 300 ps after each cap_clk edge
# at the pins. A sample therefore changes 300 to 700 ps after the edge that
# launches it and is taken at the next edge, both edges counted at the cap_clk
# pin.
set lanes [get_ports {cap_lane*_data* cap_lane*_valid}]
set_input_delay -clock cap_clk -max 700 $lanes
set_input_delay -clock cap_clk -min 300 $lanes
set_input_delay -clock cap_clk -clock_fall -max 700 -add_delay $lanes
set_input_delay -clock cap_clk -clock_fall -min 300 -add_delay $lanes

# ASYNCHRONOUS RESETS
# core_rst_n and cap_rst_n have no clock and reach only the first stages of
# their reset synchronizers here. The zero input delay only gives the timer a
# clocked start. The bound replaces its setup check and keeps the delay under
# a core_clk period, and hold is cut because the synchronizers absorb any
# arrival time.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cap_clk 0 [get_ports cap_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n cap_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cap_rst_n}]

# CLOCK DOMAIN CROSSINGS
# core_clk and cap_clk are asynchronous. Each path between them enters a
# two-stage synchronizer (Gray pointers, start level, lane valids, reset
# copies), is a FIFO entry read only after its write pointer has passed a
# synchronizer, or is a scan hop that shifts only at scan_clk. The 900 ps
# bound keeps the bits of a Gray pointer within one core_clk period of each
# other and every FIFO entry settled before the reader sees its pointer. Hold
# is cut because no edge of one clock has a fixed relation to the other.
set_max_delay 900 -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_clk]
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]
