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
