# seymouria-dpd

**Release 1.1: commit d7c7ab1, signed off by the release run signoff-release-10** (`SIGNOFF PASS`, release bars; doc/release.rst). It recovers what the hold repair of 1.0 spent and drives scan_out at the pins, on the RTL, outline, macro and logic placement, clock tree, clocks, modes, constraints and pins of 1.0. Release 1.0 is commit f801441. The hand-off views in `handoff/` are release 1.1's (layout route-10).

To rebuild release 1.1: `git clone` this repository, `git checkout d7c7ab1`, and run `make signoff` with an empty `build/` (2 h 59 min 48 s at 8 threads for route-10, largest process 16.0 GB); then `make signoff-run SIGNOFF_FLAGS=--record` and `make signoff-run SIGNOFF_FLAGS=--release` as separate runs. Release 1.0 is rebuilt the same way from `git checkout f801441` (3 h 39 min at 8 threads for route-6, largest process 16.2 GB).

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
from the final DEF of run route-10: the 20 macros by name, cell density,
the routed core_clk (yellow), cap_clk (cyan) and scan_clk (magenta) trees,
the pin groups on the edges, and the notch at the lower right. The
full-wire picture of the same GDS is `runs/routed.png` (`make
routed-picture`).

## Release 1.1

Route-10, the layout of release 1.1, was built by `make signoff` as one
command in a fresh clone of 82e2fdc with an empty `build/`. Every stage
from the clock tree to the ECO came out byte for byte as in the routed
builds route-8 and route-9 that led to it (runs/hold_recovery.rst). Its
sign-off run failed only the rebuilt item against the 1.0 views then in
`handoff/`; with the views of route-10 committed, signoff-record-10
renewed `runs/signoff.csv` and the release run signoff-release-10 ended
`SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen, antenna, levels, faults`.

What changed against 1.0 (runs/hold_recovery.rst, doc/release.rst): the
clock tree stage orders the scan chains again by leaf buffer and drives
each scan_out pin from a buffer at the pin; hold is repaired by class of
path (delay cells only at scan inputs, the smallest buffer elsewhere,
capture lanes only on all nine bits alike) with the margins of a
correlation run; the shift sessions keep the nets with little func setup
out of their repair, and the ECO ends with a func timing that fails below
+7.3 ps of setup; the final stage swaps no cell by name.

| figure | 1.0 (route-6) | 1.1 target | 1.1 (route-10) | run, commit |
|---|---|---|---|---|
| hold cells | 8,587 | at most 4,293 | 2,437 | make hold-classes on route-10, 82e2fdc |
| scan_out transition at the pin, SS, 10 fF | 688.3 ps | no more than the worst functional output | 48.8 ps at scan_out[6] (worst functional output 184.7 ps at cfg_out_valid) | make check-views on route-10, 82e2fdc |
| func setup slack at SS | +7.3 ps | +7.3 ps or more | +21.9 ps (cfg_in_valid to cfg_out_valid) | signoff-release-10, d7c7ab1 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen, antenna, levels, faults | signoff-release-10, d7c7ab1 |
| cells without fill, cell area | 67,190, 8,937.0 um2 | given | 60,955, 8,476.4 um2 | signoff-release-10, d7c7ab1 |
| power, bench workload, TT | 131.9 mW | given | 131.8 mW | signoff-release-10, d7c7ab1 |
| core_clk insertion SS / FF | 341.8 / 233.8 ps | given | 334.8 / 232.9 ps | clock report of route-10, 82e2fdc |
| core_clk skew, registers SS / FF | 45.0 / 39.7 ps | given | 43.2 / 42.0 ps | clock report of route-10, 82e2fdc |
| core_clk skew over registers and macros SS / FF | 68.9 / 57.9 ps | given | 72.0 / 58.9 ps | clock report of route-10, 82e2fdc |
| lane spreads at SS, lanes 0 to 3 | 28.1, 15.4, 8.2, 21.9 ps | given | 12.0, 6.9, 6.9, 22.5 ps | capture report of route-10, 82e2fdc |
| lane spreads at FF, lanes 0 to 3 | 14.0, 8.8, 5.5, 10.0 ps | given | 6.9, 5.2, 4.7, 20.2 ps | capture report of route-10, 82e2fdc |
| port register skew, core_clk, SS | 14.2 ps | given | 13.6 ps | signoff-release-10, d7c7ab1 |
| wall time of `make signoff`, global route, ECO | 3 h 39 min, 65 min, 64 min | given | 3 h 0 min, 21 min, 46 min | route-10, 82e2fdc |

Three figures of the table and the hold slack at SS are worse than in 1.0,
each within its limit:

- Skew over registers and macros, +3.1 ps at SS and +1.0 at FF (limit 80
  ps): the tree is 1.0's cell for cell, and with the new routing the
  earliest macro clock (u_drive_ram3) comes about 10 ps earlier while the
  latest register comes 7 ps earlier. The register skew at FF rises by
  2.3 ps for the same reason.
- Lane 3 spread, +0.6 ps at SS and +10.2 ps at FF (limit 40 ps): in both
  releases the valid bit sets the spread. In 1.1 the lane cells sit
  behind the capture gates, so the input buffer of cap_lane3_valid drives
  the valid's whole net (11.6 fF at FF, against 5.2 fF in 1.0 where a hold
  buffer split it). At FF its falling-edge flop sees the valid 20.2 ps
  after the earliest data bit (8.7 ps in 1.0).
- Clock pin slew at TT, 35.6 ps against 33.9 (limit 60): the worst pin is
  the same flop on the same leaf net (15 sinks), whose routed wire is 37.8
  um against 37.1.
- Hold slack at SS: func +29.8 ps against +34.0, shift +13.7 against
  +21.9 (cap_lane1_valid). The repairs ask for their margins at FF, where
  hold binds, and 1.0's 6,150 more hold cells left SS slack that no limit
  asked for. At FF, hold is +12.0 ps in func (+5.2 in 1.0) and +5.9 in
  shift (+5.2).

**RTL.** The RTL was frozen at commit 27443d8. Commit dd7915b changed
`dpd_drive` and `dpd_packet` for the setup report of route-3 (its message
gives the endpoint classes); nothing else in `rtl/` changed, in 1.0 or in
1.1.

The design is flat, so the sign-off command's timing is the flat timing.

## Targets and results (release 1.1)

Each figure names its run (runs/runs.rst, runs/signoff_runs.rst, runs/clock_tree.rst,
runs/hold_recovery.rst) and the commit whose flow or whose checkout made
it. Route-10 was built at 82e2fdc; the sign-off runs read its build from
later commits that change no stage input. SS is the slow corner (0.63 V,
100 C), FF the fast one. The table of release 1.0 is in doc/release.rst.

| target | specification | result | run, commit |
|---|---|---|---|
| outline | L-shaped, 2:1 bounding box; die area at most 61,230 um2 | 349.92 x 174.96 um (61,222 um2), notch 175 x 87.5 um at the lower right | signoff-release-10, d7c7ab1 |
| core_clk | 1.0625 GHz (0.941 ns), setup uncertainty 28 ps | setup slack +21.9 ps at SS (cfg_in_valid to cfg_out_valid), +149.0 ps at TT, +214.9 ps at FF; output setup +41.8 ps at SS | signoff-release-10, d7c7ab1 |
| cap_clk | 500 MHz, both edges | met at SS, TT and FF; capture lanes: worst setup slack 190.1 ps, hold 238.5 ps at SS | signoff-release-10, d7c7ab1; capture report of route-10, 82e2fdc |
| hold | 8 ps uncertainty, every corner | met in func (+29.8, +18.3, +12.0 ps) and shift (+13.7, +16.2, +5.9 ps) at SS, TT and FF | signoff-release-10, d7c7ab1 |
| scan_clk shift mode | 100 MHz | setup met at every corner (at least +1,377.7 ps) | signoff-release-10, d7c7ab1 |
| port budgets | drive 430 ps, configuration 470 ps, lanes 300 ps around each edge | met; port registers within 47.05 ps of the mean arrival: 0 of 424 over, worst 13.6 ps at SS | signoff-release-10, d7c7ab1 |
| core_clk insertion | at most 350 ps | 334.8 ps at SS, 232.9 ps at FF | clock report of route-10, 82e2fdc |
| core_clk skew | at most 80 ps over registers and macros | registers 43.2 ps at SS, 42.0 at FF; over registers and macros 72.0 ps at SS, 58.9 at FF; macro lead 29.4 ps at SS | clock report of route-10, 82e2fdc |
| cap_clk insertion, lane skew | at most 350 ps; each lane's data-to-clock spread at most 40 ps | 137.8 ps; lanes 12.0, 6.9, 6.9, 22.5 ps at SS, at most 20.2 ps at FF (the clock report and the capture report share one computation and print the same figures); setup and hold met on both edges | capture report and clock report of route-10, 82e2fdc |
| clock pin slew | 60 ps at TT (sign-off) | 35.6 ps worst at TT, 0 of 8,043 pins over | signoff-release-10, d7c7ab1 |
| slew, capacitance | Liberty's limits | no pin over its limit in either mode at SS, TT or FF (worst 244.8 ps at SS against 320); capacitance met | signoff-release-10, d7c7ab1 |
| scan_out transition | no more than the worst functional output (release 1.1) | 48.8 ps at SS and 10 fF, worst functional output 184.7 ps | make check-views on route-10, 82e2fdc |
| standard cells | about 50,000 | 52,712 at synthesis; 60,955 in the final layout without fill, of which 2,437 hold cells | signoff-release-10, d7c7ab1; make hold-classes on route-10 |
| SRAM macros | 20 | 16 x 256x64, 3 x 256x128, 1 x 256x32 | 27443d8 |
| starting utilization | 53% over the L | 53.1% at floorplan; 55.2% final | targets of route-10, 82e2fdc |
| SLVT share | at most 35% of cells | 4.8% (2,918 of 60,955) | targets of route-10, 82e2fdc |
| static IR drop | at most 3% per rail | 1.64% (11.5 mV) worst rail, VSS; passes | signoff-release-10, d7c7ab1 |
| power | (figure only) | 131.8 mW on the bench workload at the typical corner: fakeram allowance 113.3 mW, clock 8.4 mW, leakage 2.7 mW | signoff-release-10, d7c7ab1 |
| signal layers | M2 to M7 | signals M2 to M7, clock nets M6 and M7; routing check passes | signoff-release-10, d7c7ab1 |
| routing, DRC, LVS, antenna | clean | router markers 0; DRC 0 violations (63,202 stock markers in rules that stock blocks break too, not judged); LVS passes; antenna: the kit has no rules | signoff-release-10, d7c7ab1 |
| equivalence, crossings | pass | equiv, rtl, crossings pass | signoff-release-10, d7c7ab1 |
| iteration time | at most 32,000 core cycles at fourfold averaging | 27,201 (bench_iteration_cycles) | signoff-release-10, d7c7ab1 |
| testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | bench 17 of 17; lines 97.2%, branches 96.2%; mutants 29 of 30 and 16 of 20 in control logic; gate-level runs 24 of 24 items | signoff-release-10, d7c7ab1 |
| scan | 16 chains over every flop, shift on the final netlist | 16 chains of 502 to 503 flops (8,043), ordered by leaf buffer; shift simulation passes on the final netlist | make signoff-scan-shift on route-10, 82e2fdc |
| four-state reset | no control output unknown after reset | passes; its bad cases fail | make signoff-xcheck on route-10, 82e2fdc |
| hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes | built and committed in `handoff/` (Liberty as late and early libraries); LEF check passes (notch free); timing model matches setup, hold, clock-to-output, insertion and the capture lanes within 0.00 ps at SS and FF; rebuilt check holds the committed views equal to the built ones | make check-views on route-10, 82e2fdc; signoff-release-10 |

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
| `make model-load` | the timing models against the flat block with 2 fF and 30 fF on every output (a study, printed and not judged) |
| `python3 model/make_cases.py` | regenerates the bench vectors |

`.ci/run` installs what CI needs and calls `make ci`. `build/` may be a
link to a cache folder. Every stage is redone when the content of its
inputs changes.
