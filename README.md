# seymouria-dpd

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
from the final DEF of run route-5c: the 20 macros by name, cell density, the
routed core_clk (yellow), cap_clk (cyan) and scan_clk (magenta) trees, the
pin groups on the edges, and the notch at the lower right. The full-wire
picture of the same GDS is `runs/routed.png` (`make routed-picture`).

**Status: signed off by the sign-off command; one project check open.** The sign-off run of route-5c (signoff-route5c, at 1703483 with the hand-off views of e453fe8) ended `SIGNOFF PASS seymouria_dpd: 29 passed; not applicable: frozen, antenna, levels, faults, record`, and `runs/signoff.csv` was recorded from it. Its `make signoff` (from the final stage on) ended `7 passed, 1 failed` in 52 min 40 s: the project's timing-model check fails on clock-to-output (the Liberty model keeps one arc an edge, and the drive outputs leave through a mux), which stands in `signoff/pending`. Release 1.0 was not made, since a release run allows nothing open.

Route-5 is the layout that `make signoff` built as one command in a fresh
clone with an empty `build/` at commit e2b4b5f. It took 3 h 49 min 31 s
wall time at 8 threads, with a largest process of 16.3 GB (the shift ECO),
and ended `4 passed, 4 failed`. Its sign-off run failed on one setup
endpoint at SS (-23.6 ps, cfg_out_ready to cfg_out_valid, behind two hold
buffers of the shift ECO session), on the stale pending rows of route-4
and on the hand-off views of route-4; lane 0 of the capture report read
41.3 ps against 40. Two final-stage ECOs on route-5's routed database
followed, each a committed change of `flow/final.tcl` that swaps buffers to
their SLVT twins of the same footprint, so no route changes: route-5b
(974c56e, the capture lane buffers) and route-5c (1703483, also the
cfg_out_ready path). Their builds are copies of route-5's stages up to the
ECO in a fresh clone of their commit, and `make signoff
SIGNOFF_FLAGS=--record` redid the final stage and all after it. A
`make signoff` of the final commit from an empty `build/` has not been run;
its stages up to the ECO have the same inputs as route-5's.

Since route-4: the cap_clk mux takes scan_clk through a chain of buffers
that balances the two trees in the shift mode (the FIFO crossing setup
miss and a third of the hold buffers are gone), the shift-mode stages
repair slew with the shift constraints (the scan enable tree), far
registers move to a nearer leaf (the clock pin slew), the transform gate
drives its branch without the buffer below it and the correlator gate gets
one of its own (core_clk insertion 341.8 ps and skew 68.9 ps at SS), and
the final stage swaps the lane and port path buffers named above.
Records: runs/closure_route5.rst, runs/clock_tree.rst,
runs/signoff_runs.rst.

**RTL.** The RTL was frozen at commit 27443d8. Commit dd7915b changed
`dpd_drive` and `dpd_packet` for the setup report of route-3 (its message
gives the endpoint classes); nothing else in `rtl/` changed.

The design is flat, so the sign-off command's timing is the flat timing.

## Targets and results

Each figure names its run (runs/runs.rst, runs/signoff_runs.rst,
runs/clock_tree.rst, runs/closure_route5.rst) and the commit whose flow
made it. SS is the slow corner (0.63 V, 100 C), FF the fast one.

| target | specification | result | run, commit |
|---|---|---|---|
| outline | L-shaped, 2:1 bounding box; die area at most 61,230 um2 | 349.92 x 174.96 um (61,222 um2), notch 175 x 87.5 um at the lower right | signoff-route5c, 1703483 |
| core_clk | 1.0625 GHz (0.941 ns), setup uncertainty 28 ps | setup slack +7.3 ps at SS (cfg_in_valid to cfg_out_valid), +136.9 ps at TT, +207.2 ps at FF; output setup +59.6 ps at SS | signoff-route5c, 1703483 |
| cap_clk | 500 MHz, both edges | met at SS, TT and FF; capture lanes: worst setup slack 175.7 ps, hold 227.4 ps at SS | signoff-route5c, capture report, 1703483 |
| hold | 8 ps uncertainty, every corner | met in func (+34.0, +18.1, +5.2 ps) and shift (+21.9, +18.1, +5.2 ps) at SS, TT and FF | signoff-route5c, 1703483 |
| scan_clk shift mode | 100 MHz | setup met at every corner (at least +1,389.1 ps) | signoff-route5c, 1703483 |
| port budgets | drive 430 ps, configuration 470 ps, lanes 300 ps around each edge | met; port registers within 47.05 ps of the mean arrival: 0 of 424 over, worst 14.2 ps at SS | signoff-route5c, 1703483 |
| core_clk insertion | at most 350 ps | 341.8 ps at SS, 233.8 ps at FF | clock report on route-5 and route-5c, e2b4b5f and 1703483 |
| core_clk skew | at most 80 ps over registers and macros | registers 45.0 ps at SS, 39.7 at FF; over registers and macros 68.9 ps at SS, 57.9 at FF; macro lead 30.1 ps at SS | clock report on route-5 and route-5c |
| cap_clk insertion, lane skew | at most 350 ps; each lane's data-to-clock spread at most 40 ps | 140.0 ps; lanes 28.1, 15.4, 8.2, 21.8 ps at SS, at most 14.0 ps at FF; setup and hold met on both edges (route-5 read lane 0 at 41.3 ps before the lane buffers were swapped) | capture report on route-5c, 1703483 |
| clock pin slew | 60 ps at TT (sign-off) | 33.9 ps worst at TT, 0 of 8,043 pins over | signoff-route5c, 1703483 |
| slew, capacitance | Liberty's limits | no pin over its limit in either mode at SS, TT or FF (worst 249.0 ps at SS against 320); capacitance met | signoff-route5c, 1703483 |
| standard cells | about 50,000 | 52,712 at synthesis; 67,190 in the final layout without fill, of which 8,587 hold buffers | synth, targets on route-5, e2b4b5f |
| SRAM macros | 20 | 16 x 256x64, 3 x 256x128, 1 x 256x32 | 27443d8 |
| starting utilization | 53% over the L | 53.1% at floorplan; 56.3% final | targets on route-5, e2b4b5f |
| SLVT share | at most 35% of cells | 4.3% (route-5; route-5c swaps 26 more buffers) | targets on route-5, e2b4b5f |
| static IR drop | at most 3% per rail | 1.65% (11.6 mV) worst rail; passes | signoff-route5c, 1703483 |
| power | (figure only) | 131.9 mW on the bench workload at the typical corner: fakeram allowance 113.3 mW, clock 8.4 mW, leakage 2.7 mW | signoff-route5c, 1703483 |
| signal layers | M2 to M7 | signals M2 to M7, clock nets M6 and M7; routing check passes | signoff-route5c, 1703483 |
| routing, DRC, LVS, antenna | clean | router markers 0; DRC 0 violations (62,666 stock markers in rules that stock blocks break too, not judged); LVS passes; antenna: the kit has no rules | signoff-route5c, 1703483 |
| equivalence, crossings | pass | equiv, rtl, crossings pass | signoff-route5c, 1703483 |
| iteration time | at most 32,000 core cycles at fourfold averaging | 27,201 (bench_iteration_cycles) | signoff-route5c |
| testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | bench 17 of 17; lines 97.2%, branches 96.2%; mutants 29 of 30 and 16 of 20 in control logic; gate-level runs 24 of 24 items | signoff-route5c |
| scan | 16 chains over every flop, shift on the final netlist | 16 chains of 502 to 503 flops (8,043); shift simulation passes on the final netlist | make signoff-scan-shift on route-5c, 1703483 |
| four-state reset | no control output unknown after reset | passes; its bad cases fail | make signoff-xcheck, route-5c |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes | built and committed in `handoff/`; LEF check passes (notch free); timing model matches setup, hold, insertion and the capture lanes to 0.00 ps, clock-to-output misses its tolerance (open) | make check-views on route-5c, 1703483 |

Open items stand in `signoff/pending` with their figures.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macro and cell models it uses |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tests/` | model tests, generated bench vectors, four-state reset testbench, bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, stitch, clock tree, shift-mode hold, routing, ECO, fill, GDS, hand-off views and pictures |
| `scripts/` | the project's own checks: floorplan and scan targets, placement targets (utilization over the L, SLVT share), clock and capture-lane report, four-state reset, scan shift |
| `signoff/` | sign-off configuration, the specification's limits, the open items |
| `doc/` | design plan, interface specification, verification plan, constraints, floorplan, power, integration notes, design review |
| `runs/` | run tables and records, the layout pictures, `signoff.csv` |
| `handoff/` | the small hand-off views of the final layout and the manifest of the large ones (generated by `make handoff`) |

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
| `make gds`, `make views` | the GDS, and the hand-off views (LEF with the notch free, netlist, SPEF, SDC of both modes, Liberty at SS and FF without the port driver) |
| `make capture-report`, `make check-views`, `make handoff RUN=name` | the per-lane capture report; the LEF and timing-model checks; the copy of the small views into `handoff/` with a manifest of the large ones |
| `make layout-picture`, `make routed-picture` | the README picture and the full-wire picture of the final layout |
| `make signoff` | all of the above and the layout pictures, then the clock report and the capture report at SS and FF, the view checks (LEF and timing model), the placement targets, the scan shift simulation on the final netlist, the four-state reset check, every project check on its bad inputs, and the whole sign-off run; it fails if any of them fails |
| `make report`, `make stitch`, `make cts`, `make picture` | placed timing, scan stitching, the clock tree stage, the placed picture |
| `python3 model/make_cases.py` | regenerates the bench vectors |

`.ci/run` installs what CI needs and calls `make ci`. `build/` may be a
link to a cache folder. Every stage is redone when the content of its
inputs changes.
