# seymouria-dpd

Release 1.0: commit f801441, signed off by the release run signoff-release (`SIGNOFF PASS`, release bars); see doc/release.rst. Release 1.1 (scan path and hold recovery) is in main but not yet signed off: its layout route-8 missed two sign-off items, whose fixes (7573672) passed those items on route-9 in a sign-off run of slack and electrical only (runs/hold_recovery.rst). The hand-off views in `handoff/` are release 1.0's.

To rebuild release 1.0: `git clone` this repository, `git checkout f801441`, and run `make signoff` with an empty `build/` (3 h 39 min at 8 threads for route-6, largest process 16.2 GB); then `make signoff-run SIGNOFF_FLAGS=--record` and `make signoff-run SIGNOFF_FLAGS=--release` as separate runs.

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
from the final DEF of run route-6 (the same as route-5c's): the 20 macros by name, cell density, the
routed core_clk (yellow), cap_clk (cyan) and scan_clk (magenta) trees, the
pin groups on the edges, and the notch at the lower right. The full-wire
picture of the same GDS is `runs/routed.png` (`make routed-picture`).

**Release 1.0 is commit f801441, signed off with the release bars.** Its layout, route-6, was built by `make signoff` as one command in a fresh clone of 95efa6a with an empty `build/` (3 h 38 min 51 s at 8 threads, largest process 16.2 GB); every stage through the ECO came out byte for byte route-5's, and the final database route-5c's. That build's sign-off step did not run (`--record` and `--release` must be separate runs), and a rebuilt check on it found the committed Liberty models in another group order than the built ones, so f801441 writes the groups sorted. At f801441, with route-6's stages copied into a fresh clone, `make signoff` redid the views and every project check (all passed), and the release run signoff-release (`make signoff-run SIGNOFF_FLAGS=--release`) ended `SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen, antenna, levels, faults`. `runs/signoff.csv` was recorded from the same build at f801441 (signoff-record), and came out equal to the record already committed. doc/release.rst says what 1.0 holds, what was run and what was not, and its known limits; runs/signoff_runs.rst keeps the runs.

Since route-4: the cap_clk mux takes scan_clk through a chain of buffers
that balances the two trees in the shift mode (the FIFO crossing setup
miss and a third of the hold buffers are gone), the shift-mode stages
repair slew with the shift constraints (the scan enable tree), far
registers move to a nearer leaf (the clock pin slew), the transform gate
drives its branch without the buffer below it and the correlator gate gets
one of its own (core_clk insertion 341.8 ps and skew 68.9 ps at SS), and
the final stage swaps the capture lane buffers and the cfg_out_ready path
to SLVT twins of the same footprint. Since route-5c: the Liberty model is
a pair of libraries, late and early, whose clock-to-output tables are
matched to the flat block (runs/timing_model.rst). Records:
runs/closure_route5.rst, runs/clock_tree.rst, runs/timing_model.rst,
runs/signoff_runs.rst.

**RTL.** The RTL was frozen at commit 27443d8. Commit dd7915b changed
`dpd_drive` and `dpd_packet` for the setup report of route-3 (its message
gives the endpoint classes); nothing else in `rtl/` changed.

The design is flat, so the sign-off command's timing is the flat timing.

## Release 1.1 status

Release 1.1 keeps the RTL, outline, macro and logic placement, clock tree,
clocks, modes, constraints and pins of 1.0, orders the scan chains again by
leaf buffer inside the clock tree stage, drives scan_out from buffers at
the pins, repairs hold by class of path with the margins of a correlation
run, guards the func setup in the shift sessions and ends the ECO with a
func timing. runs/hold_recovery.rst holds the cause table, the gate and the
routed builds. Figures of route-8 (b9dbe13, sign-off run signoff-record-8)
against release 1.0:

| figure | 1.0 (route-6) | 1.1 target | route-8 |
|---|---|---|---|
| hold buffers | 8,587 | at most 4,293 | 2,401 |
| scan_out transition at the pin, SS, 10 fF | 688.3 ps | no more than the worst functional output | 48.8 ps (worst functional output 184.7 ps) |
| func setup slack at SS | +7.3 ps | +7.3 ps or more | +22.0 ps (cfg_in_valid to cfg_out_valid) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | route-8: 27 passed, failed slew 541 ps at one pin (limit 320) and shift hold -0.6 ps at SS on cap_lane1_valid. Route-9 (7573672, ECO on route-8's routed stages): slack 36 of 36 and electrical 13 of 13 pass (shift hold +13.7 ps at SS, func setup +21.9 ps), 2,437 hold cells; its whole sign-off run is not done |
| cells, cell area | 67,190, 8,937.0 um2 | given | 60,917, 8,473.6 um2 |
| core_clk insertion, skew over registers and macros, SS | 341.8 ps, 68.9 ps | given | 334.8 ps, 72.1 ps (the earliest macro clock 10 ps earlier with the new routing) |
| lane spreads at SS | 28.1, 15.4, 8.2, 21.9 ps | given | 13.2, 7.1, 6.3, 16.0 ps |
| global route, ECO wall time | 65 min, 64 min | given | 20 min, 45 min |

In signoff-record-8 the power read 131.7 mW (131.9 in 1.0), the IR drop
1.64% on the worst rail, VSS (1.65%), the wire length 642,037 um (649,867), and the clock
items, the port register skew among them, passed 13 of 13. A single `make signoff` of the 1.1 flow
from an empty `build/` and the release run have not been run.

## Targets and results (release 1.0)

Each figure names its run (runs/runs.rst, runs/signoff_runs.rst,
runs/clock_tree.rst, runs/closure_route5.rst) and the commit whose flow
made it. SS is the slow corner (0.63 V, 100 C), FF the fast one.

| target | specification | result | run, commit |
|---|---|---|---|
| outline | L-shaped, 2:1 bounding box; die area at most 61,230 um2 | 349.92 x 174.96 um (61,222 um2), notch 175 x 87.5 um at the lower right | signoff-release, f801441 |
| core_clk | 1.0625 GHz (0.941 ns), setup uncertainty 28 ps | setup slack +7.3 ps at SS (cfg_in_valid to cfg_out_valid), +136.9 ps at TT, +207.2 ps at FF; output setup +59.6 ps at SS | signoff-release, f801441 |
| cap_clk | 500 MHz, both edges | met at SS, TT and FF; capture lanes: worst setup slack 175.7 ps, hold 227.4 ps at SS | signoff-release, f801441; capture report of route-6, 95efa6a |
| hold | 8 ps uncertainty, every corner | met in func (+34.0, +18.1, +5.2 ps) and shift (+21.9, +18.1, +5.2 ps) at SS, TT and FF | signoff-release, f801441 |
| scan_clk shift mode | 100 MHz | setup met at every corner (at least +1,389.1 ps) | signoff-release, f801441 |
| port budgets | drive 430 ps, configuration 470 ps, lanes 300 ps around each edge | met; port registers within 47.05 ps of the mean arrival: 0 of 424 over, worst 14.2 ps at SS | signoff-release, f801441 |
| core_clk insertion | at most 350 ps | 341.8 ps at SS, 233.8 ps at FF | clock report of route-6, 95efa6a |
| core_clk skew | at most 80 ps over registers and macros | registers 45.0 ps at SS, 39.7 at FF; over registers and macros 68.9 ps at SS, 57.9 at FF; macro lead 30.1 ps at SS | clock report of route-6, 95efa6a |
| cap_clk insertion, lane skew | at most 350 ps; each lane's data-to-clock spread at most 40 ps | 140.0 ps; lanes 28.1, 15.4, 8.2, 21.9 ps at SS (capture report; the clock report of that time printed lane 3 as 21.8 from unrounded arrivals, and both now share one computation), at most 14.0 ps at FF; setup and hold met on both edges (route-5 read lane 0 at 41.3 ps before the lane buffers were swapped) | capture report of route-6, 95efa6a |
| clock pin slew | 60 ps at TT (sign-off) | 33.9 ps worst at TT, 0 of 8,043 pins over | signoff-release, f801441 |
| slew, capacitance | Liberty's limits | no pin over its limit in either mode at SS, TT or FF (worst 249.0 ps at SS against 320); capacitance met | signoff-release, f801441 |
| standard cells | about 50,000 | 52,712 at synthesis; 67,190 in the final layout without fill, of which 8,587 hold buffers | synthesis and targets of route-6, 95efa6a |
| SRAM macros | 20 | 16 x 256x64, 3 x 256x128, 1 x 256x32 | 27443d8 |
| starting utilization | 53% over the L | 53.1% at floorplan; 56.3% final | targets of route-6, 95efa6a |
| SLVT share | at most 35% of cells | 4.3% (2,909 of 67,190) | targets of route-6, 95efa6a |
| static IR drop | at most 3% per rail | 1.65% (11.6 mV) worst rail; passes | signoff-release, f801441 |
| power | (figure only) | 131.9 mW on the bench workload at the typical corner: fakeram allowance 113.3 mW, clock 8.4 mW, leakage 2.7 mW | signoff-release, f801441 |
| signal layers | M2 to M7 | signals M2 to M7, clock nets M6 and M7; routing check passes | signoff-release, f801441 |
| routing, DRC, LVS, antenna | clean | router markers 0; DRC 0 violations (62,666 stock markers in rules that stock blocks break too, not judged); LVS passes; antenna: the kit has no rules | signoff-release, f801441 |
| equivalence, crossings | pass | equiv, rtl, crossings pass | signoff-release, f801441 |
| iteration time | at most 32,000 core cycles at fourfold averaging | 27,201 (bench_iteration_cycles) | signoff-release, f801441 |
| testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | bench 17 of 17; lines 97.2%, branches 96.2%; mutants 29 of 30 and 16 of 20 in control logic; gate-level runs 24 of 24 items | signoff-release, f801441 |
| scan | 16 chains over every flop, shift on the final netlist | 16 chains of 502 to 503 flops (8,043); shift simulation passes on the final netlist | make signoff-scan-shift on route-6, 95efa6a |
| four-state reset | no control output unknown after reset | passes; its bad cases fail | make signoff-xcheck, 95efa6a |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes | built and committed in `handoff/` (Liberty as late and early libraries); LEF check passes (notch free); timing model matches setup, hold, clock-to-output, insertion and the capture lanes within 0.00 ps at SS and FF; rebuilt check holds the committed views equal to the built ones | make check-views on route-6, f801441; signoff-release |

Nothing stands open: `signoff/pending` is gone, since the release bars allow no open item. The known limits are in doc/release.rst and the integration notes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macro and cell models it uses |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tests/` | model tests, generated bench vectors, four-state reset testbench, bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, stitch, clock tree, shift-mode hold, routing, ECO, fill, GDS, hand-off views and pictures |
| `scripts/` | the project's own checks: floorplan and scan targets, placement targets (utilization over the L, SLVT share), clock and capture-lane report, LEF and timing-model checks, output port slew, clock tree comparison, four-state reset, scan shift; the hold-buffer cause table and class counts, the hand-off manifest, the pin table, the scan chain table and the shift-mode power estimate |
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
| `make final` | synthesis to the filled, routed database under `build/final/` (placement, stitch, clock tree, shift-mode hold, global and detailed route, ECO, fill) |
| `make gds`, `make views` | the GDS, and the hand-off views (LEF with the notch free, netlist, SPEF, SDC of both modes, late and early Liberty at SS and FF without the port driver) |
| `make capture-report`, `make check-views`, `make handoff RUN=name` | the per-lane capture report; the LEF and timing-model checks; the copy of the small views into `handoff/` with a manifest of the large ones |
| `make layout-picture`, `make routed-picture` | the README picture and the full-wire picture of the final layout |
| `make signoff` | all of the above and the layout pictures, then the clock report and the capture report at SS and FF, the view checks (LEF and timing model), the placement targets, the scan shift simulation on the final netlist, the four-state reset check, every project check on its bad inputs, and the whole sign-off run; it fails if any of them fails |
| `make report`, `make stitch`, `make cts`, `make picture` | placed timing, scan stitching, the clock tree stage (which orders the scan chains again by leaf buffer), the placed picture |
| `make gate REFERENCE=<release 1.0 build>` | the gate before routing: the clock tree against release 1.0's cell for cell, the scan shift simulation of the shift-hold netlist, and the hold cells by class |
| `make hold-classes` | the hold cells of the final layout by class of path, stage and cell |
| `make shift-power` | the shift-mode power estimate on assumed activity |
| `python3 model/make_cases.py` | regenerates the bench vectors |

`.ci/run` installs what CI needs and calls `make ci`. `build/` may be a
link to a cache folder. Every stage is redone when the content of its
inputs changes.
