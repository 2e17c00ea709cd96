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

![routed layout](runs/routed.png)

The picture is drawn by `make routed-picture` (`flow/picture.py`) from the
GDS of run route-3 (flow of commit 4ac619e): wiring and straps on M2 (dark
blue) to M7 (red), M9 supply straps in purple, the notch at the lower
right.

**Status: routed, GDS streamed, not signed off.** `make signoff` builds the
block from synthesis to GDS and the hand-off views, runs the project's
checks and the whole sign-off run in both modes. For the final layout
(route-3, flow of commit 4ac619e) its steps were run one by one: `make gds
views routed-picture`, the project checks, and `make signoff-run
SIGNOFF_FLAGS=--record` (run signoff-route3). That run ended SIGNOFF FAIL,
with 25 checks passed and slack, clocks and electrical failed. The open
items were written to `signoff/pending` while it went on; a later run of
those three checks alone (pendcheck) reads every miss as open. The misses:
setup at SS by 67.9 ps on 96 endpoints, hold by 3.5 ps on one scan hop at
FF, 10 pins over the slew limit at SS, and 8 of 337 port registers up to
1.6 ps outside the port skew window. The project's clock report misses the
specification's insertion by 9.2 ps and its skew by 1.4 ps (registers) and
13.1 ps (registers and macros) at SS. Every miss stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 27443d8 (CORR_LAGS = 8); no
later commit has changed `rtl/`, and no report of the first full pass has
called for a change. A later RTL change needs a reason from a report, a
review case or a failing test (doc/plan.rst, RTL freeze).

The design is flat, so the sign-off command's timing is the flat timing.

## Targets and results

Each figure names its run (runs/runs.rst, runs/signoff_runs.rst,
runs/clock_tree.rst) and the commit whose flow made it. SS is the slow
corner (0.63 V, 100 C), FF the fast one.

| target | specification | result | run, commit |
|---|---|---|---|
| outline | L-shaped, 2:1 bounding box | 349.92 x 174.96 um, notch 175 x 87.5 um at the lower right | floorplan, 4ac619e |
| core_clk | 1.0625 GHz (0.941 ns), setup uncertainty 28 ps | setup at SS -67.9 ps, 96 of 17,566 endpoints (open); at FF met | signoff-route3, 4ac619e |
| cap_clk | 500 MHz, both edges | met at SS, TT and FF; capture lanes: setup slack 249.5 ps, hold slack 183.4 ps at SS | signoff-route3, clock report, 4ac619e |
| hold | 8 ps uncertainty, every corner | func: -3.5 ps on one scan hop at FF (open); shift: -3.5 ps, 2 endpoints at FF (open); met at SS and TT | signoff-route3, 4ac619e |
| scan_clk shift mode | 100 MHz | setup met at every corner | signoff-route3, 4ac619e |
| port budgets | drive 430 ps, configuration 470 ps, lanes 300 ps around each edge | in the SDC; the setup miss above starts at cfg_out_ready; port registers within 47 ps of the mean arrival: 8 of 337 over, worst 48.7 ps at SS (open) | signoff-route3, 4ac619e |
| core_clk insertion | at most 350 ps | 359.2 ps at SS (open), 255.2 ps at FF | clock report on route-3, 4ac619e |
| core_clk skew | at most 80 ps, registers and macros apart | registers 81.4 ps at SS (open), 72.6 at FF; macros 55.0 and 41.4 ps; over both 93.1 ps at SS (open), 77.3 at FF; macro lead 22.8 ps | clock report on route-3, 4ac619e |
| cap_clk insertion, lane skew | at most 350 ps; each lane's data-to-clock spread at most 40 ps | 137.6 ps; lanes 12.2, 8.1, 21.5, 13.8 ps at SS, at most 14.1 ps at FF | clock report on route-3, 4ac619e |
| clock pin slew | 60 ps at TT (sign-off) | worst 40.9 ps; passes | signoff-route3, 4ac619e |
| slew, capacitance | Liberty's limits | 10 pins over 320 ps at SS, worst 441 ps; 3 at TT (open) | signoff-route3, 4ac619e |
| standard cells | about 50,000 | 52,864 at synthesis; 63,395 in the final layout without fill, taps or decaps | synth, targets on route-3, 4ac619e |
| SRAM macros | 20 | 16 x 256x64, 3 x 256x128, 1 x 256x32 | 27443d8 |
| starting utilization | 53% over the L | 53.0% at floorplan; 55.4% final | targets on route-3, 4ac619e |
| SLVT share | at most 35% of cells | 3.9% | targets on route-3, 4ac619e |
| static IR drop | at most 3% per rail | 1.70% (11.9 mV), worst rail; passes | signoff-route3, 4ac619e |
| power | (figure only) | 131.3 mW on the bench workload at the typical corner: fakeram allowance about 113 mW, clock 8.3 mW, leakage 2.7 mW | signoff-route3, 4ac619e |
| signal layers | M2 to M7 | signals M2 to M7, clock nets M6 and M7; routing check passes | signoff-route3, 4ac619e |
| routing, DRC, LVS, antenna | clean | router markers 0; DRC 0 violations in the 126 of 630 windows that the deck ran on (the command's sample), 58,657 markers in 18 rules that stock blocks break too (not judged); LVS passes; antenna: the kit has no rules | signoff-route3, 4ac619e |
| equivalence, crossings | pass | equiv, rtl, crossings pass (the final netlist is proved equal to the synthesized one) | signoff-route3, 4ac619e |
| scan | 16 chains over every flop, shift on the final netlist | 16 chains of 497 to 498 flops (7,960); shift simulation passes on the final netlist | make signoff-scan-shift on route-3, 4ac619e |
| four-state reset | no control output unknown after reset | passes; its bad cases fail | make signoff-xcheck |
| iteration time | at most 32,000 core cycles at fourfold averaging | 27,201 (bench_iteration_cycles) | signoff-route3 |
| testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | bench 17 of 17; lines 97.2%, branches 96.2%; mutants 29 of 30 and 16 of 20 in control logic; gate-level runs 24 of 24 items | signoff-route3 |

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
| `runs/` | run tables and records, the routed picture, `signoff.csv` |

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
| `make gds`, `make views` | the GDS, and the hand-off views (LEF, netlist, SPEF, SDC of both modes, Liberty at SS and FF) |
| `make signoff` | all of the above, then the clock and capture-lane report at SS and FF, the placement targets, the scan shift simulation on the final netlist, the four-state reset check, every project check on its bad inputs, and the whole sign-off run; it fails if any of them fails |
| `make report`, `make stitch`, `make cts`, `make picture` | placed timing, scan stitching, the clock tree stage, the placed picture |
| `python3 model/make_cases.py` | regenerates the bench vectors |

`.ci/run` installs what CI needs and calls `make ci`. `build/` may be a
link to a cache folder. Every stage is redone when the content of its
inputs changes.
