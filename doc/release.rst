Release 1.2
===========

Release 1.2 of seymouria_dpd is commit a52bfb0, signed off by the
release run signoff-release-11: ``SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen,
antenna, levels, faults`` with the release bars, which
allow no open item (runs/signoff_runs.rst). It keeps the outline, the macro
placement, the clocks, the modes, the constraints and the port pins of
release 1.1, and repairs the entry into a core reset. Its layout is
route-11, a new layout from synthesis on.

What changed
------------

- ``cfg_in_ready``, ``cfg_out_valid`` and ``drv_valid`` are masked with the
  synchronized core reset (837469d), so no beat moves into a unit in reset.
  The interface specification (Resets) gives the latency.
- The bench judges the three ports from that edge on, and its resets run
  has a reset-entry case that fails on the RTL of 1.1 (runs/reset_entry.rst).
- The ECO stage ends with a setup session on the routed parasitics: BUF
  drivers of nets with a pin over 288 ps are sized up, and a setup repair
  sizes cells and swaps threshold voltages only (runs/reset_entry.rst).
- The crossing entry for the chains that end on cap_clk flops names
  route-11's tail flops, and the four-state reset check's bad case drops the
  reset of the renamed register.
- The locked limits give the planned 50,000 cells, so the size check allows
  75,000; route-11 counts 48,626 (52,642 at synthesis).
- The interface specification closes gaps in packets, requests, registers,
  capture lanes and resets with the behaviour of the design, and the plan
  states the acquire rule (first completed capture of the run, largest
  ``C[k]``, lowest position on a tie).

What was run
------------

- The bench with the reset-entry case on the RTL of 1.1 (fails, every
  seed) and of 1.2 (passes, all 12 runs).
- Route-11: three ``make signoff`` commands in one fresh clone with an
  empty ``build/``, at 837469d (to the failed ECO check), c783657 (to the
  sign-off run, which failed electrical and crossings) and 689be73 (ECO
  stage and the rest; only rebuilt failed, against the 1.1 views).
- The views of route-11 were committed (b21e6a3). On the same build,
  signoff-record-11 renewed ``runs/signoff.csv`` and signoff-release-11
  compared its figures with it.
- ``make model-load`` on route-11 (the same commands, run by hand):
  clock-to-output within 8.9 ps (SS) and 12.1 ps (FF) of the flat block at
  2 fF and within 21.5 and 29.9 ps at 30 fF on the functional outputs,
  worst at ``cfg_in_ready``; within 1.2 ps on scan_out.
- ``make shift-power`` on route-11 (the same command, run by hand): 19.0 mW
  (estimate).
- CI: dry runs in fresh clones with an empty HOME (``bash .ci/run``) ended
  ``8 passed, 0 failed``: b21e6a3 in 25 min 38 s beside the record run, and
  b685bc0 (the release notes) in 24 min 19 s.

Targets
-------

The README's tables give every figure of route-11 with its run and commit,
against release 1.1 and against the specification. Worse than in 1.1, each
within its limit: the worst signal slew (300.7 ps at SS, on a net whose
driver the setup session sized up), shift hold at FF (+3.0 ps, from
``cfg_in_valid``, whose net the guard of the ECO's shift session keeps out
of the hold repair: design review R11-3), the port register skew (16.3 ps)
and the core_clk insertion at SS (340.8 ps).

What was not run
----------------

- No ATPG, no antenna check (the kit has no rules), no scan_clk insertion
  in the project's clock report, no leakage at SS.
- The reset-entry case runs with test_mode low only.
- DRC ran on the 126 of the die's 630 windows that the sign-off command
  drew.
- Power in the shift mode is an estimate on assumed activity.
- The time of one ``make signoff`` from an empty ``build/`` at the release
  commit was not measured, since route-11 took three commands.
- The Liberty models match the flat block at 10 fF only.

Documents after release 1.2
---------------------------

The interface specification (Capture lanes) gives at most 4 pairs, no
longer 5, as the burst that the lane FIFOs absorb; the burst sweep of the
capture unit (runs/capture_burst.rst) overflowed from 4.52 pairs on the RTL
and from 4.35 with route-11's crossing delays at SS. The design and the
layout of release 1.2 are unchanged. A CI dry run of a8b8b98 in a fresh
clone with an empty HOME (``bash .ci/run``) ended ``8 passed, 0 failed`` in
24 min 7 s.

Release 1.1
===========

Release 1.1 of seymouria_dpd is commit d7c7ab1, signed off by the
release run signoff-release-10: ``SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen, antenna, levels, faults`` with the release bars, which
allow no open item (runs/signoff_runs.rst). It keeps the RTL, the outline,
the macro placement, the placement of the logic, the clock tree, the
clocks, the modes, the constraints and the port pins of release 1.0, and
recovers what 1.0's hold repair spent. Its layout is route-10.

What changed
------------

- The clock tree stage orders the 16 scan chains again by the leaf buffer
  of each flop, after the tree's own fixes and before its hold repair
  (``flow/scan_order.tcl``). The stitch stage is 1.0's, so the tree is
  built from the same database and comes out cell for cell as 1.0's. 7,256
  of the 8,027 hops share a leaf (3,483 in 1.0), and one chain crosses
  between the trees (169 hops in 1.0). The 36 falling-edge flops head
  chain 15, and no chain ends on a synchronizer's first stage.
- Each scan_out pin is driven by a buffer at the pin, with repeaters on the
  wire from the tail flop. The worst scan_out transition at SS and 10 fF
  fell from 688.3 to 48.8 ps, under the worst functional output (184.7 ps),
  which ``make check-views`` checks (design review L-15 closed).
- Hold is repaired by class of path (``flow/hold.tcl``): HB4xp67 delay
  cells only in front of scan inputs, BUFx2 elsewhere, and capture lane
  cells only on all nine bits alike, in SLVT in the ECO. The margins follow
  the correlation of runs/hold_recovery.rst: 10, 5, 12 and 12 ps in the
  tree, shift-hold, global-route and ECO stages, where 1.0 had 10, 5, 20
  and 12 ps. 2,437 hold cells, against 8,587 in 1.0.
- The shift sessions keep the nets with little func setup out of their
  hold repair: under 30 ps at SS in the shift-hold stage, under 110 ps in
  the ECO (design review L-13 and R11-3). The ECO stage ends with a func
  timing of its final parasitics at SS and FF and fails below +7.3 ps of
  setup or below zero hold. Both ECO sessions swap the lane paths to SLVT
  before their hold repair, so that they time the lanes as signed off.
- The final stage swaps no cell by name. Its lane walk passes every
  non-inverting single-input cell and fails on any other cell on a lane
  path.
- The clock report takes its lane figures from the capture report's
  computation (``scripts/lane_spread.tcl``), rounded once to 0.01 ps, so
  both give the same figure (lane 3 of route-6 reads 21.9 ps in both).
- ``make model-load`` times the Liberty models against the flat block at 2
  and 30 fF on every output, as a scripted study.

What was run
------------

- The cause table of 1.0's 8,587 hold buffers and the margin correlation,
  from the cached 1.0 build (runs/hold_recovery.rst).
- The gate gate-11 at the end of the shift-hold stage: tree equal to 1.0's
  cell for cell, scan shift simulation of the new chains, hold cells by
  class (1,612 against 3,342 in 1.0 at that point).
- Route-8 and route-9, the routed builds that found the last two fixes
  (the guard's scope and the lane swap before the ECO's hold repair;
  runs/hold_recovery.rst).
- Route-10: ``make signoff`` as one command in a fresh clone of 82e2fdc
  with an empty ``build/`` (8 threads on cores 0 to 7; 2 h 59 min 48 s,
  largest process 16.0 GB). Every stage from the clock tree to the ECO
  came out byte for byte as route-8's and route-9's. Seven of its eight
  steps passed; the sign-off run failed only rebuilt, against the 1.0 views
  then in ``handoff/``.
- The views of route-10 were committed (16534ea). On the same build,
  signoff-record-10 (``make signoff-run SIGNOFF_FLAGS=--record``) renewed
  ``runs/signoff.csv``, and signoff-release-10 (``make signoff-run
  SIGNOFF_FLAGS=--release``) compared its figures with it and ended
  ``SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen, antenna, levels, faults``.
- ``make model-load`` on route-10: clock-to-output within 7.0 ps (SS) and
  9.1 ps (FF) of the flat block at 2 fF and within 15.1 and 22.2 ps at 30
  fF on the functional outputs; within 1.2 ps on scan_out at both loads.
- ``make shift-power`` on route-10: 19.0 mW (estimate).
- CI: dry runs in fresh clones with an empty HOME ended ``8 passed, 0
  failed``: 0154bb9 in 31 min 36 s, and ee2cd11 (the release records) in
  32 min 17 s.

Targets
-------

The README's table of targets and results gives every figure of route-10
with its run and commit. Against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (route-6)
     - 1.1 (route-10)
   * - hold cells
     - 8,587
     - 2,437
   * - scan_out transition at the pin, SS, 10 fF
     - 688.3 ps
     - 48.8 ps (worst functional output 184.7 ps)
   * - func setup slack SS / TT / FF
     - +7.3 / +136.9 / +207.2 ps
     - +21.9 / +149.0 / +214.9 ps
   * - func hold slack SS / TT / FF
     - +34.0 / +18.1 / +5.2 ps
     - +29.8 / +18.3 / +12.0 ps
   * - shift hold slack SS / TT / FF
     - +21.9 / +18.1 / +5.2 ps
     - +13.7 / +16.2 / +5.9 ps
   * - cells without fill, cell area
     - 67,190, 8,937.0 um2
     - 60,955, 8,476.4 um2
   * - power (bench workload, TT)
     - 131.9 mW
     - 131.8 mW
   * - core_clk insertion SS / FF
     - 341.8 / 233.8 ps
     - 334.8 / 232.9 ps
   * - core_clk skew over registers and macros SS / FF
     - 68.9 / 57.9 ps
     - 72.0 / 58.9 ps
   * - lane spreads at SS
     - 28.1, 15.4, 8.2, 21.9 ps
     - 12.0, 6.9, 6.9, 22.5 ps
   * - port register skew, core_clk, SS
     - 14.2 ps
     - 13.6 ps
   * - wall time of ``make signoff``
     - 3 h 38 min 51 s
     - 2 h 59 min 48 s

Figures that got worse, each within its limit: the skew over registers
and macros (the earliest macro clock comes earlier with the new routing),
lane 3 (its valid bit's input buffer now drives the whole valid net), the
clock pin slew (35.6 against 33.9 ps at TT, on the same leaf net), and the
hold slack at SS.

What was not run
----------------

- No ATPG: the scan chains are shifted in simulation, but no test pattern
  set or fault coverage exists.
- Antenna rules: the kit has none, so antennas were not checked.
- The flow's own ``make lvs`` fails as installed; LVS is the sign-off
  command's.
- scan_clk insertion in the project's clock report and leakage at SS.
- Power in the shift mode is an estimate on assumed activity; no bench runs
  that mode.
- The shift-hold stage's wall time was not recorded by route-10.
- No silicon exists.

Known limits
------------

- The fakeram models are typical only: the macros carry a 10% timing
  derate each way, and their power (113.3 mW of 131.8 mW) is an estimate.
- The ECO's retry after DRT-1231 holds two copies of the routed database,
  so one build at a time may run its ECO on a 47 GB machine (L-12).
- The ECO's shift session guards every net with less than 110 ps of func
  setup at SS (13,759 nets on route-8). That guard was set from one miss
  (cfg_out_ready, route-8); it keeps hold buffers off those nets in the
  shift mode, so a shift hold miss on a guarded net would stay unrepaired
  until sign-off; route-10 has none (shift hold +5.9 ps at FF).
- The DRC deck reports 63,202 markers in rules that stock blocks break too;
  the sign-off command does not judge them.
- The IR drop was analysed with the block fed at every M9 pin; the chip's
  bump pattern is not known here.
- The Liberty models match the flat block at the 10 fF output load only
  (see the integration notes for 2 and 30 fF).


Release 1.0
===========

Release 1.0 of seymouria_dpd is commit f801441, signed off by the release
run signoff-release: ``SIGNOFF PASS seymouria_dpd: 30 passed; not
applicable: frozen, antenna, levels, faults`` with the release bars, which
allow no open item (runs/signoff_runs.rst).

How it was built and run:

- Layout route-6 was built by ``make signoff`` as one command in a fresh
  clone of commit 95efa6a with an empty ``build/`` (8 threads on cores 0
  to 7; 3 h 38 min 51 s wall time, largest process 16.2 GB). Its
  databases of global route, detailed route and the ECO are byte for byte
  those of route-5, and its final database, DEF and netlist those of
  route-5c. That command's sign-off step stopped with an error, since a
  run may not both record figures and apply the release bars.
- A rebuilt check on that build found the committed Liberty models in
  another order of timing groups than the built ones (design review
  L-16). Commit fa987e4 writes the groups sorted, and f801441 commits the
  models so written. Nothing else changed between 95efa6a and f801441.
- In a fresh clone of f801441 whose ``build/`` held copies of route-6's
  stages, ``make signoff`` redid the views stage (its inputs had changed)
  and every project check, which passed: the clock report, the capture
  report, the view checks, the placement targets, the scan shift on the
  final netlist, the four-state reset check and 23 bad cases.
- On that build, signoff-record (``make signoff-run
  SIGNOFF_FLAGS=--record``, in a second fresh clone) wrote
  ``runs/signoff.csv``, which came out byte for byte the record already
  committed, and signoff-release (``make signoff-run
  SIGNOFF_FLAGS=--release``) compared its figures with it and passed.

What 1.0 contains
-----------------

- The RTL of ``rtl/`` (frozen at 27443d8; dd7915b changed ``dpd_drive``
  and ``dpd_packet`` for the setup report of route-3), its testbench, the
  bit-exact model and the bench vectors.
- The constraints of the func and shift modes, and the flow from synthesis
  to the filled, routed database: floorplan, scan, power grid, placement,
  scan stitching, clock tree, shift-mode hold, global and detailed route,
  ECO, final stage, GDS and hand-off views.
- The hand-off views of route-6 in ``handoff/``, each held equal to the one
  just built by the sign-off command's rebuilt check (8 of 8 in
  signoff-release), and the manifest of the large ones (GDS, netlist, SPEF)
  with their sizes and counts:

  .. list-table::
     :header-rows: 1

     * - view
       - file
       - check
     * - LEF
       - ``seymouria_dpd.lef``
       - ``make check-views``: pins, sides, layers, die size and outline, no obstruction in the notch
     * - Liberty, late and early, at SS and FF
       - ``seymouria_dpd_ss.lib``, ``seymouria_dpd_ss_early.lib``, ``seymouria_dpd_ff.lib``, ``seymouria_dpd_ff_early.lib``
       - ``make check-views``: every boundary path timed flat and in the pair, within 2 ps
     * - SDC, func and shift
       - ``seymouria_dpd.func.sdc``, ``seymouria_dpd.shift.sdc``
       - written on the final database; used by the sign-off run's modes in their source form
     * - capture report, SS and FF
       - ``capture_report.rst``
       - ``make capture-report``: each lane within 40 ps, setup and hold met on both edges
     * - GDS, netlist, SPEF
       - listed in ``MANIFEST.rst``
       - the sign-off run's layout checks (DRC, LVS, routing) and timing

- The integration notes (doc/integration.rst), the design review
  (doc/design_review.rst) and the run records (runs/).

Targets
-------

Each figure is that of the release layout, with the run and the commit
that gave it. SS is the slow corner (0.63 V, 100 C), FF the fast one.

.. list-table::
   :header-rows: 1
   :widths: 16 24 44 16

   * - target
     - specification
     - result
     - run, commit
   * - outline
     - L-shaped, 2:1 bounding box; die area at most 61,230 um2
     - 349.92 x 174.96 um (61,222 um2), notch 175 x 87.5 um at the lower right
     - signoff-release, f801441
   * - core_clk
     - 1.0625 GHz (0.941 ns), setup uncertainty 28 ps
     - setup slack +7.3 ps at SS (cfg_in_valid to cfg_out_valid), +136.9 ps at TT, +207.2 ps at FF; output setup +59.6 ps at SS
     - signoff-release, f801441
   * - cap_clk
     - 500 MHz, both edges
     - met at SS, TT and FF; capture lanes: worst setup slack 175.7 ps, hold 227.4 ps at SS
     - signoff-release, f801441; capture report of route-6, 95efa6a
   * - hold
     - 8 ps uncertainty, every corner
     - met in func (+34.0, +18.1, +5.2 ps) and shift (+21.9, +18.1, +5.2 ps) at SS, TT and FF
     - signoff-release, f801441
   * - scan_clk shift mode
     - 100 MHz
     - setup met at every corner (at least +1,389.1 ps)
     - signoff-release, f801441
   * - port budgets
     - drive 430 ps, configuration 470 ps, lanes 300 ps around each edge
     - met; port registers within 47.05 ps of the mean arrival: 0 of 424 over, worst 14.2 ps at SS
     - signoff-release, f801441
   * - core_clk insertion
     - at most 350 ps
     - 341.8 ps at SS, 233.8 ps at FF
     - clock report of route-6, 95efa6a
   * - core_clk skew
     - at most 80 ps over registers and macros
     - registers 45.0 ps at SS, 39.7 at FF; over registers and macros 68.9 ps at SS, 57.9 at FF; macro lead 30.1 ps at SS
     - clock report of route-6, 95efa6a
   * - cap_clk insertion, lane skew
     - at most 350 ps; each lane's data-to-clock spread at most 40 ps
     - 140.0 ps; lanes 28.1, 15.4, 8.2, 21.8 ps at SS, at most 14.0 ps at FF; setup and hold met on both edges (route-5 read lane 0 at 41.3 ps before the lane buffers were swapped)
     - capture report of route-6, 95efa6a
   * - clock pin slew
     - 60 ps at TT (sign-off)
     - 33.9 ps worst at TT, 0 of 8,043 pins over
     - signoff-release, f801441
   * - slew, capacitance
     - Liberty's limits
     - no pin over its limit in either mode at SS, TT or FF (worst 249.0 ps at SS against 320); capacitance met
     - signoff-release, f801441
   * - standard cells
     - about 50,000
     - 52,712 at synthesis; 67,190 in the final layout without fill, of which 8,587 hold buffers
     - synthesis and targets of route-6, 95efa6a
   * - SRAM macros
     - 20
     - 16 x 256x64, 3 x 256x128, 1 x 256x32
     - 27443d8
   * - starting utilization
     - 53% over the L
     - 53.1% at floorplan; 56.3% final
     - targets of route-6, 95efa6a
   * - SLVT share
     - at most 35% of cells
     - 4.3% (2,909 of 67,190)
     - targets of route-6, 95efa6a
   * - static IR drop
     - at most 3% per rail
     - 1.65% (11.6 mV) worst rail; passes
     - signoff-release, f801441
   * - power
     - (figure only)
     - 131.9 mW on the bench workload at the typical corner: fakeram allowance 113.3 mW, clock 8.4 mW, leakage 2.7 mW
     - signoff-release, f801441
   * - signal layers
     - M2 to M7
     - signals M2 to M7, clock nets M6 and M7; routing check passes
     - signoff-release, f801441
   * - routing, DRC, LVS, antenna
     - clean
     - router markers 0; DRC 0 violations (62,666 stock markers in rules that stock blocks break too, not judged); LVS passes; antenna: the kit has no rules
     - signoff-release, f801441
   * - equivalence, crossings
     - pass
     - equiv, rtl, crossings pass
     - signoff-release, f801441
   * - iteration time
     - at most 32,000 core cycles at fourfold averaging
     - 27,201 (bench_iteration_cycles)
     - signoff-release, f801441
   * - testbench, coverage, mutants
     - pass, 90% lines and branches, sign-off bars
     - bench 17 of 17; lines 97.2%, branches 96.2%; mutants 29 of 30 and 16 of 20 in control logic; gate-level runs 24 of 24 items
     - signoff-release, f801441
   * - scan
     - 16 chains over every flop, shift on the final netlist
     - 16 chains of 502 to 503 flops (8,043); shift simulation passes on the final netlist
     - make signoff-scan-shift on route-6, 95efa6a
   * - four-state reset
     - no control output unknown after reset
     - passes; its bad cases fail
     - make signoff-xcheck, 95efa6a
   * - hand-off views
     - GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of both modes
     - built and committed in ``handoff/`` (Liberty as late and early libraries); LEF check passes (notch free); timing model matches setup, hold, clock-to-output, insertion and the capture lanes within 0.00 ps at SS and FF; rebuilt check holds the committed views equal to the built ones
     - make check-views on route-6, f801441; signoff-release

What was run and what was not
-----------------------------

Run for this release: the project's checks in ``make signoff`` (the clock
report and the capture report at SS and FF, the view checks, the placement
targets, the scan shift simulation on the final netlist, the four-state
reset check, every project check on its bad inputs), and the sign-off run
with the release bars (bench, coverage, mutants, gate-level runs,
equivalence, crossings, timing of both modes at SS, TT and FF, clocks,
electrical, DRC, LVS, routing, IR drop, power, goals, rebuilt views and the
record). CI (``make ci``) runs the model tests, the first sign-off groups,
the flow through placement and the early sign-off; its dry run in a fresh
clone of dca683b (the release records) with an empty HOME ended ``8
passed, 0 failed`` in 36 min 37 s.

Not run or not measured:

- No ATPG: the scan chains are shifted in simulation, but no test pattern
  set or fault coverage exists.
- Antenna rules: the kit has none, so antennas were not checked.
- The flow's own ``make lvs`` fails as installed; LVS is the sign-off
  command's.
- scan_clk insertion in the project's clock report and leakage at SS.
  The timing model's clock-to-output away from the 10 fF output load was
  measured at 2 and 30 fF only (runs/timing_model.rst).
- Power in the shift mode is an estimate on assumed activity (19.2 mW,
  ``make shift-power``); no bench runs that mode.
- No silicon exists.

Known limits
------------

- The fakeram models are typical only: the macros carry a 10% timing
  derate each way, and their power (113.3 mW of 131.9 mW) is an estimate.
- The scan_out pins are driven over long wires from buffers at the chains'
  tail flops: up to 688 ps of slew at the pin at SS (design review L-15).
- The ECO repairs each mode without the other's setup (L-13); the final
  stage swaps the buffers that this left on two paths to SLVT twins. Its
  retry after DRT-1231 holds two copies of the routed database, so one
  build at a time may run its ECO on a 47 GB machine (L-12).
- The final stage names the buffers that it swaps, so it belongs to this
  layout: a change upstream of the ECO needs its list read again.
- The DRC deck reports 62,666 markers in rules that stock blocks break too;
  the sign-off command does not judge them.
- The IR drop was analysed with the block fed at every M9 pin; the chip's
  bump pattern is not known here.
