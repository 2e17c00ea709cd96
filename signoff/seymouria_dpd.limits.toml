kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5 }

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

[[timing.port]]
name = "drv_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "cap_lane*"
modes = ["func"]
input_ns = [0.3, 0.7]
both_edges = true
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_iteration_cycles"
max = 32000

# The outline that the 53% starting utilization gives: an L in a
# 349.92 x 174.96 um bounding box (61,222 um2).
[[goal]]
figure = "die_area_um2"
max = 61230
