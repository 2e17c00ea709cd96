# seymouria-dpd

**Release 1.2: commit a52bfb0, signed off by the release run signoff-release-11** (`SIGNOFF PASS`, release bars; doc/release.rst). Release 1.1 is commit d7c7ab1 and release 1.0 commit f801441. The hand-off views in `handoff/` are release 1.2's (layout route-11).

To rebuild release 1.2: `git clone` this repository, `git checkout a52bfb0`, and run `make signoff` with an empty `build/`; then `make signoff-run SIGNOFF_FLAGS=--record` and `make signoff-run SIGNOFF_FLAGS=--release` as separate runs. The time of one `make signoff` from an empty `build/` at a52bfb0 was not measured (runs/reset_entry.rst); route-11's stages to the detailed route took 1 h 0 min and the ECO stage 42 min at 8 threads, and the largest process took 17.4 GB. Releases 1.1 and 1.0 are rebuilt the same way from `git checkout d7c7ab1` and `git checkout f801441`.

seymouria-dpd is the iterative learning predistortion engine of a coherent
transmitter DSP. It streams a 1,024-sample drive frame per tributary (XI,
XQ, YI, YQ) to the transmit pattern buffer, captures the loopback from the
monitor receiver with fourfold averaging, finds the loopback delay by
correlation, filters the error against the target frame in the frequency
domain, and adds the filtered error, scaled by a learning gain, to the
drive frame. It is one flat block, `seymouria_dpd`, in ASAP7 at
1.0625 GHz, with about 50,000 standard cells and 20 fakeram macros in an
L-shaped outline of 349.92 x 174.96 um around the monitor receiver.

![layout](runs/layout.png)

The picture is drawn by `make layout-picture` (`flow/layout_picture.py`)
from the final DEF of run route-11: the 20 macros by name, cell density,
the routed core_clk (yellow), cap_clk (cyan) and scan_clk (magenta) trees,
the pin groups on the edges, and the notch at the lower right. The
full-wire picture of the same GDS is `runs/routed.png` (`make
routed-picture`).

## Release 1.2

Release 1.2 masks `cfg_in_ready`, `cfg_out_valid` and `drv_valid` with the
synchronized core reset (commit 837469d), so that no handshake port accepts
a transfer while the logic behind it is in reset, and its layout, route-11,
is new from synthesis on. doc/release.rst gives what changed and what was
run, and runs/reset_entry.rst the reset-entry case and the build of route-11.

| figure | 1.1 (route-10) | 1.2 (route-11) | run, commit |
|---|---|---|---|
| func setup slack SS / TT / FF (estimate: typical-only SRAM model) | +21.9 / +149.0 / +214.9 ps | +26.7 / +160.1 / +219.6 ps | signoff-release-11, a52bfb0 |
| func hold slack SS / TT / FF (estimate: typical-only SRAM model) | +29.8 / +18.3 / +12.0 ps | +29.5 / +17.1 / +12.0 ps | signoff-release-11, a52bfb0 |
| shift hold slack SS / TT / FF (estimate: typical-only SRAM model) | +13.7 / +16.2 / +5.9 ps | +12.1 / +15.2 / +3.0 ps | signoff-release-11, a52bfb0 |
| hold cells | 2,437 | 2,014 | hold classes of route-11, 689be73 |
| cells without fill, cell area | 60,955, 8,476.4 um2 | 60,399, 8,434.9 um2 | signoff-release-11, a52bfb0 |
| power, bench workload, TT (estimate: typical-only SRAM model) | 131.8 mW | 131.6 mW | signoff-release-11, a52bfb0 |
| static IR drop, worst rail | 1.64% (11.5 mV) | 1.68% (11.7 mV) | signoff-release-11, a52bfb0 |
| core_clk insertion SS / FF | 334.8 / 232.9 ps | 340.8 / 239.1 ps | clock report of route-11, 689be73 |
| core_clk skew over registers and macros SS / FF | 72.0 / 58.9 ps | 71.2 / 61.7 ps | clock report of route-11, 689be73 |
| lane spreads at SS, lanes 0 to 3 | 12.0, 6.9, 6.9, 22.5 ps | 12.5, 8.6, 5.7, 23.6 ps | capture report of route-11, 689be73 |
| port register skew, core_clk, SS | 13.6 ps | 16.3 ps | signoff-release-11, a52bfb0 |
| worst signal slew, SS (limit 320 ps) | 244.8 ps | 300.7 ps | signoff-release-11, a52bfb0 |
| scan_out transition at the pin, SS, 10 fF | 48.8 ps (worst functional output 184.7 ps) | 49.2 ps (worst functional output 212.4 ps) | make check-views on route-11, 689be73 |

Figures that got worse stay within their limits; doc/release.rst (Targets)
names them.

Scripts that served release 1.1 and that route-11 does not need stay in the
tree and outside the build and CI: `make gate` and `scripts/compare_tree.tcl`
compare a clock tree with release 1.0's cell for cell, and
`scripts/hold_causes.py` gives the cause table of 1.0's hold buffers. They
run at commit 82e2fdc against a release 1.0 build (runs/hold_recovery.rst).

**RTL.** The RTL was frozen at commit 27443d8. Commit dd7915b changed
`dpd_drive` and `dpd_packet` for the setup report of route-3 (its message
gives the endpoint classes), and commit 837469d masks their three handshake
outputs with the reset (release 1.2). Nothing else in `rtl/` changed.

The design is flat, so the sign-off command's timing is the flat timing.

## Targets and results (release 1.2)

Each figure names its run (runs/runs.rst, runs/signoff_runs.rst,
runs/reset_entry.rst) and the commit whose flow or whose checkout made it.
Route-11's stages were built at 837469d (to the detailed route) and 689be73
(ECO to the views); the sign-off runs read its build from later commits
that change no stage input. SS is the slow corner (0.63 V, 100 C), FF the
fast one. Setup, hold and power rest on the typical-only fakeram model,
with the macros timed under a 10% derate, so those figures are estimates.
The tables of releases 1.0 and 1.1 are in doc/release.rst.

| target | specification | result | run, commit |
|---|---|---|---|
| outline | L-shaped, 2:1 bounding box; die area at most 61,230 um2 | 349.92 x 174.96 um (61,222 um2), notch 175 x 87.5 um at the lower right | signoff-release-11, a52bfb0 |
| core_clk | 1.0625 GHz (0.941 ns), setup uncertainty 28 ps | setup slack +26.7 ps at SS (u_error.gain[4] to u_error.product_sum[38]), +160.1 ps at TT, +219.6 ps at FF; output setup +50.9 ps at SS (estimate: typical-only SRAM model) | signoff-release-11, a52bfb0 |
| cap_clk | 500 MHz, both edges | met at SS, TT and FF; capture lanes: worst setup slack 190.3 ps, hold 235.4 ps at SS | signoff-release-11, a52bfb0; capture report of route-11, 689be73 |
| hold | 8 ps uncertainty, every corner | met in func (+29.5, +17.1, +12.0 ps) and shift (+12.1, +15.2, +3.0 ps) at SS, TT and FF (estimate: typical-only SRAM model) | signoff-release-11, a52bfb0 |
| scan_clk shift mode | 100 MHz | setup met at every corner (at least +1,375.6 ps) | signoff-release-11, a52bfb0 |
| port budgets | drive 430 ps, configuration 470 ps, lanes 300 ps around each edge | met; port registers within 47.05 ps of the mean arrival: 0 of 425 over, worst 16.3 ps at SS | signoff-release-11, a52bfb0 |
| core_clk insertion | at most 350 ps | 340.8 ps at SS, 239.1 ps at FF | clock report of route-11, 689be73 |
| core_clk skew | at most 80 ps over registers and macros | registers 45.4 ps at SS, 46.0 at FF; over registers and macros 71.2 ps at SS, 61.7 at FF; macro lead 31.0 ps at SS | clock report of route-11, 689be73 |
| cap_clk insertion, lane skew | at most 350 ps; each lane's data-to-clock spread at most 40 ps | 135.6 ps; lanes 12.5, 8.6, 5.7, 23.6 ps at SS, at most 21.8 ps at FF (the clock report and the capture report share one computation and print the same figures); setup and hold met on both edges | capture report and clock report of route-11, 689be73 |
| clock pin slew | 60 ps at TT (sign-off) | 36.5 ps worst at TT, 0 of 8,043 pins over | signoff-release-11, a52bfb0 |
| slew, capacitance | Liberty's limits | no pin over its limit in either mode at SS, TT or FF (worst 300.7 ps at SS against 320); capacitance met | signoff-release-11, a52bfb0 |
| scan_out transition | no more than the worst functional output | 49.2 ps at SS and 10 fF, worst functional output 212.4 ps | make check-views on route-11, 689be73 |
| standard cells | about 50,000 (size check: at most 75,000) | 52,642 at synthesis, 48,626 of them counted by the size check (buffers and ties aside); 60,399 in the final layout without fill, of which 2,014 hold cells | signoff-release-11, a52bfb0; hold classes of route-11 |
| SRAM macros | 20 | 16 x 256x64, 3 x 256x128, 1 x 256x32 | 27443d8 |
| starting utilization | 53% over the L | 53.1% at floorplan; 55.1% final | targets of route-11, 689be73 |
| SLVT share | at most 35% of cells | 5.2% (3,123 of 60,399) | targets of route-11, 689be73 |
| static IR drop | at most 3% per rail | 1.68% (11.7 mV) worst rail, VSS; passes (estimate: typical-only SRAM power) | signoff-release-11, a52bfb0 |
| power | (figure only) | 131.6 mW on the bench workload at the typical corner: fakeram allowance 113.3 mW, clock 8.4 mW, leakage 2.7 mW (estimate: typical-only SRAM model) | signoff-release-11, a52bfb0 |
| signal layers | M2 to M7 | signals M2 to M7, clock nets M6 and M7; routing check passes | signoff-release-11, a52bfb0 |
| routing, DRC, LVS, antenna | clean | router markers 0; DRC 0 violations on the 126 of 630 windows that the command drew (63,868 stock markers in rules that stock blocks break too, not judged); LVS passes; antenna: the kit has no rules | signoff-release-11, a52bfb0 |
| equivalence, crossings | pass | equiv, rtl, crossings pass | signoff-release-11, a52bfb0 |
| iteration time | at most 32,000 core cycles at fourfold averaging | 27,201 (bench_iteration_cycles) | signoff-release-11, a52bfb0 |
| testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | bench 17 of 17 (the reset-entry case among them); lines 97.2%, branches 96.2%; mutants 29 of 30 and 17 of 20 in control logic; gate-level runs 24 of 24 items | signoff-release-11, a52bfb0 |
| reset entry | no port accepts a transfer while the logic behind it is in reset | cfg_in_ready, cfg_out_valid and drv_valid masked with the synchronized core reset (latency: interface specification, Resets); bench resets runs pass, and fail on the RTL of 1.1 | signoff-release-11, a52bfb0; runs/reset_entry.rst |
| scan | 16 chains over every flop, shift on the final netlist | 16 chains of 502 to 503 flops (8,043), ordered by leaf buffer; shift simulation passes on the final netlist | make signoff-scan-shift on route-11, 689be73 |
| four-state reset | no control output unknown after reset | passes; its bad cases fail | make signoff-xcheck on route-11, 689be73 |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes | built and committed in `handoff/` (Liberty as late and early libraries); LEF check passes (notch free); timing model matches setup, hold, clock-to-output, insertion and the capture lanes within 0.00 ps at SS and FF; rebuilt check holds the committed views equal to the built ones | make check-views on route-11, 689be73; signoff-release-11 |

Nothing stands open: there is no pending list, since the release bars
allow no open item. The known limits are in doc/release.rst and the
integration notes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macro and cell models it uses |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tests/` | model tests, generated bench vectors, four-state reset testbench, bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, stitch, clock tree, shift-mode hold, routing, ECO, fill, GDS, hand-off views and pictures |
| `scripts/` | the project's own checks: floorplan and scan targets, placement targets (utilization over the L, SLVT share), clock and capture-lane report, LEF and timing-model checks, output port slew, clock tree comparison, four-state reset, scan shift; the hold-buffer cause table and class counts, the hand-off manifest, the pin table, the scan chain table and the shift-mode power estimate; the burst sweep of the capture unit and the crossing delays of the routed layout |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | design plan, interface specification, verification plan, constraints, floorplan, power, integration notes, design review |
| `runs/` | run tables and records, the layout pictures, `signoff.csv` |
| `handoff/` | the small hand-off views of the release layout and the manifest of the large ones (generated by `make handoff`) |

## Tools

The project needs, on the path: `signoff` (the sign-off command; only
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit
or the flow is copied here. No check of the sign-off command is stood in
for by a project script.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database, the floorplan and scan target check with its bad case, the placement targets with their bad cases, and the four-state reset check with its bad case |
| `make final` | synthesis to the filled, routed database under `build/final/` (placement, stitch, clock tree, shift-mode hold, global and detailed route, ECO in three sessions, fill) |
| `make gds`, `make views` | the GDS, and the hand-off views (LEF with the notch free, netlist, SPEF, SDC of both modes, late and early Liberty at SS and FF without the port driver) |
| `make capture-report`, `make check-views`, `make handoff RUN=name` | the per-lane capture report; the LEF and timing-model checks; the copy of the small views into `handoff/` with a manifest of the large ones |
| `make layout-picture`, `make routed-picture` | the README picture and the full-wire picture of the final layout |
| `make signoff` | all of the above and the layout pictures, then the clock report and the capture report at SS and FF, the view checks (LEF and timing model), the placement targets, the scan shift simulation on the final netlist, the four-state reset check, every project check on its bad inputs, and the whole sign-off run; it fails if any of them fails |
| `make report`, `make stitch`, `make cts`, `make picture` | placed timing, scan stitching, the clock tree stage (which orders the scan chains again by leaf buffer), the placed picture |
| `make gate REFERENCE=<release 1.0 build>` | the gate before routing of release 1.1, run at 82e2fdc: the clock tree against release 1.0's cell for cell, the scan shift simulation of the shift-hold netlist, and the hold cells by class |
| `make hold-classes` | the hold cells of the final layout by class of path, stage and cell |
| `make shift-power` | the shift-mode power estimate on assumed activity |
| `make capture-burst`, `make crossing-delays` | the burst sweep of the capture unit behind the burst figure of the interface specification (Capture lanes), with its bad input; the data delays into the lane FIFOs' pointer synchronizers of the final layout at SS and FF (runs/capture_burst.rst) |
| `make model-load` | the timing models against the flat block with 2 fF and 30 fF on every output (a study, printed and not judged) |
| `python3 model/make_cases.py` | regenerates the bench vectors |

`.ci/run` installs what CI needs and calls `make ci`. `build/` may be a
link to a cache folder. Every stage is redone when the content of its
inputs changes.
