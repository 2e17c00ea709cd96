include = "signoff/seymouria_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/seymouria_dpd.v"
odb = "build/final/seymouria_dpd.odb"
gds = "build/final/seymouria_dpd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCK DOMAIN CROSSINGS
# core_clk and cap_clk are asynchronous (the plan's Clocking section), and so
# are both reset pins.

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_level", "u_capture.gen_lane[*].fifo.gen_pointer_sync[*].read_pointer_sync.d", "u_capture.gen_lane[*].fifo.gen_pointer_sync[*].write_pointer_sync.d", "u_capture.gen_lane[*].valid_sync.d"]
reason = "capture start level into cap_clk; Gray-coded FIFO read and write pointers, one bit a synchronizer; lane valid levels into core_clk; each a dpd_sync of two stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_cap_sync.stage_flop[*].flop", "u_core_reset_sync.stage_flop[*].flop"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into each domain by a dpd_sync"

[[crossing]]
scheme = "reset"
from = ["cap_rst_n"]
to = ["u_cap_reset_core_sync.stage_flop[*].flop", "u_cap_reset_sync.stage_flop[*].flop"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized into each domain by a dpd_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset pins bypass their synchronizers (the plan's Resets section) and reach registers and clock gate enables directly; the tester holds them steady through shift and capture"

[[crossing]]
scheme = "other"
from = ["u_capture.gen_lane[*].fifo.write_data", "u_capture.rise_data"]
to = ["scan_out*"]
modes = ["func"]
reason = "chains 14 and 15 end on cap_clk capture flops (a lane FIFO's write word and a rising-edge lane flop), which drive their scan_out ports; in the func mode scan_out carries no function and, as the integration notes state, is read only by the tester in test mode"

[[crossing]]
scheme = "qualified"
from = ["u_capture.gen_lane[*].fifo.entry"]
reason = "capture FIFO words, written in cap_clk and read in core_clk only at entries that the synchronized Gray write pointer has passed"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement"

# Ports that the other mode holds idle are timed at 30% of that mode's clock.
[[timing.port]]
name = ["cfg_*", "drv_*", "cap_lane*", "core_rst_n", "cap_rst_n"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# HAND-OFF VIEWS
# The small views are committed under handoff/ (make handoff) and must equal
# the ones that make views has just built.
[[rebuilt]]
committed = "handoff/seymouria_dpd.lef"
built = "build/views/seymouria_dpd.lef"

[[rebuilt]]
committed = "handoff/seymouria_dpd_ss.lib"
built = "build/views/seymouria_dpd_ss.lib"

[[rebuilt]]
committed = "handoff/seymouria_dpd_ss_early.lib"
built = "build/views/seymouria_dpd_ss_early.lib"

[[rebuilt]]
committed = "handoff/seymouria_dpd_ff.lib"
built = "build/views/seymouria_dpd_ff.lib"

[[rebuilt]]
committed = "handoff/seymouria_dpd_ff_early.lib"
built = "build/views/seymouria_dpd_ff_early.lib"

[[rebuilt]]
committed = "handoff/seymouria_dpd.func.sdc"
built = "build/views/seymouria_dpd.func.sdc"

[[rebuilt]]
committed = "handoff/seymouria_dpd.shift.sdc"
built = "build/views/seymouria_dpd.shift.sdc"

[[rebuilt]]
committed = "handoff/capture_report.rst"
built = "build/views/capture_report.rst"
