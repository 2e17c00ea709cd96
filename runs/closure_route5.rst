Closure run route-5
===================

Route-5 is the layout that ``make signoff`` built in a fresh clone with an
empty ``build/`` at commit e2b4b5f (threads pinned at 8, the run on eight
cores). The same flow ran about 20 minutes ahead in the working build from
the clock tree stage on, on the placement that route-4 and route-5 share
(every stage before the tree has the same inputs, and the tree stage's
logs of the two builds agree line for line). It carries five fixes to the
misses of route-4, each read from route-4's sign-off reports and layout
first.

What was read and fixed
-----------------------

- **Setup at SS on the FIFO crossing (-32.1 ps, 27 endpoints).** The
  failing path of signoff-route4 ran from u_capture.gen_lane[3].fifo
  .entry[2][16] to cap_result[1] under the 900 ps crossing bound, and
  passed eight BUFx2 hold buffers right at the FIFO entry's output before
  its first gate, 230 ps in all. That output also feeds the next flop of
  its scan chain. In the shift mode scan_clk reaches both trees through
  their clock muxes, and route-4's cap_clk tree took it at a median of
  about 376 ps against 598 ps for the core_clk tree (SS, routed): the shift
  hold repair padded every path from the cap_clk tree into the core_clk
  tree, at the shared output. The shift-mode hold stage now delays the
  scan_clk input of the cap_clk mux by a chain of buffers until both trees'
  medians agree (``flow/shift_hold.tcl``, test mode clock balance). The
  functional mode holds test_mode low, so the chain lies on no path of that
  mode.
- **Slew on the scan enable tree (8 pins, worst 368.5 ps at SS).** The top
  of the placement stage's scan enable tree, one BUFx12f driving 16 more
  across 176 by 120 um, was never repaired: the functional constraints hold
  scan_en at 0, and every repair ran in that mode. The shift-mode hold
  stage and the shift session of the ECO now repair slew and capacitance
  with the shift constraints, where scan_en is free.
- **Clock pin slew at TT (76.0 ps at coefm_rdata[97]).** That register lay
  48 um from its leaf buffer, on the far side of the coefficient macros;
  the tree builder's cluster took it with eight registers beside the leaf.
  On route-4, 48 register clock pins lay more than 25 um from their leaf.
  Each register more than 25 um from its leaf now moves to the nearest
  leaf of the same branch and depth, if that one is at least 10 um nearer
  and drives fewer than 24 loads (``flow/cts.tcl``, far sinks): 25 moved,
  18 kept.
- **core_clk insertion and skew (366.2 and 90.8 ps at SS).** Routed, the
  transform branch was 24.6 ps late and the correlator branch 33.4 ps
  early against the ungated median. The transform gate drove a single
  buffer beside it, which drove the two halves of its branch: that buffer
  is taken out and the gate, sized to ICGx8DC, drives both halves. The
  correlator gate gets a BUFx12 of its own. A first trial that took the
  transform gate's clock one tree level higher was stopped at the
  global-route estimate (runs/clock_tree.rst, attempt 5).

Route-5: make signoff from a fresh clone
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at e2b4b5f in a fresh clone with
an empty ``build/`` took 3 h 49 min 31 s wall time (threads pinned at 8, on
eight cores, with the working build's trial beside it until its ECO was
ended) and a largest process of 16.3 GB (the shift ECO). It ended
``4 passed, 4 failed``: the clock report and the capture report (lane 0 at
41.3 ps), the timing-model check, and the sign-off run. Stage times: place
12 min 39 s, clock tree 3 min 36 s, global route 1 h 5 min 48 s, detailed
route 27 min 27 s, ECO func 27 min 44 s and shift 36 min 42 s (both routed
again after DRT-1231 on one scan input pin).

Sign-off run of route-5 (from that make), verdict SIGNOFF FAIL, 25 passed:

- slack: setup at SS in the func mode -23.6 ps on 1 of 17,732 endpoints,
  cfg_out_ready to cfg_out_valid (open under the old FIFO row, whose miss is
  gone). Every other item met: setup +121.5 ps at TT and +201.1 ps at FF,
  shift setup at least +1,389.1 ps; hold +34.0, +18.1 and +5.2 ps in func
  and +21.9, +18.1 and +5.2 ps in shift (SS, TT, FF).
- clocks and electrical: every measured item passed (clock pin slew 33.9
  ps at TT against 60; no pin over its slew limit, worst 249.0 ps at SS;
  port register skew 14.2 ps at SS against 47.05). They failed only on the
  eight pending rows under which nothing failed any more.
- rebuilt: the committed hand-off views were route-4's.

The setup miss: the shift session of the ECO repairs hold with the shift
constraints and cannot see the functional setup; it put two RVT hold
buffers (hold28455, hold28456) on cfg_out_ready around its input buffer,
78 ps at SS. They are not in the database after the func session.

The project's clock report on route-5 (one corner a session, routed SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - core_clk insertion, latest register
     - 341.8 ps
     - 233.8 ps
     - 350 ps
   * - core_clk register skew (7,287 registers)
     - 45.0 ps
     - 39.7 ps
     - 80 ps
   * - core_clk macro skew (20 macros), macro lead
     - 49.8 ps, 30.1 ps
     - 43.5 ps, 19.8 ps
     -
   * - core_clk skew over registers and macros
     - 68.9 ps
     - 57.9 ps
     - 80 ps
   * - cap_clk insertion, skew (756 registers)
     - 140.0 ps, 19.2 ps
     - 85.5 ps, 10.8 ps
     - 350 ps
   * - capture lane spread, lanes 0 to 3
     - 41.3 (over), 19.9, 9.1, 21.8 ps
     - 18.8, 10.5, 5.9, 10.0 ps
     - 40 ps

Against route-4: insertion 366.2 to 341.8 ps and skew over registers and
macros 90.8 to 68.9 ps at SS. Cells 67,190 without fill (69,271), of which
8,587 hold buffers (10,850): 4,862 in chains ending at a scan input, 314 at
macro inputs, 284 at flop D pins and the rest at gate inputs. Utilization
53.1% at the start and 56.3% final; SLVT 4.3% of the cells. IR drop 1.65%
(11.6 mV), power 131.9 mW, DRC 0 violations (62,666 stock markers), LVS,
routing, equivalence, crossings, gate-level simulation (24 of 24), bench,
coverage (97.2% lines, 96.2% branches) and mutants passed.

Route-5b and route-5c: final-stage ECOs on route-5
---------------------------------------------------

Both keep route-5's database up to the ECO: their builds are copies of
route-5's stage folders from synthesis to the ECO, in a fresh clone of
their commit, and ``make signoff SIGNOFF_FLAGS=--record`` redid the final
stage and everything after it (the stage hashes of the copied stages
matched). The final stage swaps buffers to their SLVT twins, which have the
footprints and pins of the RVT and LVT cells, so no route changes.

- Route-5b (974c56e): the 22 buffers between the capture lane gates and
  the capture flops. The capture report reads lane 0 at 28.1 ps at SS and
  14.0 ps at FF; every lane passes, setup slack at least 175.7 ps and hold
  slack at least 227.4 ps on both edges at both corners. The project's
  clock report passes.
- Route-5c (1703483): route-5b and the four buffers of the cfg_out_ready
  path (the two hold buffers of the shift ECO, the input buffer and a
  repair buffer). Its ``make signoff`` (from the final stage on, 52 min 40
  s, largest process 8.0 GB) ended ``7 passed, 1 failed``: only the
  timing-model check failed. Its sign-off run ended SIGNOFF PASS, 29
  checks passed (runs/signoff_runs.rst); ``runs/signoff.csv`` is recorded
  from it. The hand-off views in ``handoff/`` are route-5c's (e453fe8),
  committed while that make ran, before its sign-off run read them.

WNS of signoff-route5c, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - SS
     - TT
     - FF
   * - func
     - setup
     - +7.3
     - +136.9
     - +207.2
   * - func
     - hold
     - +34.0
     - +18.1
     - +5.2
   * - shift
     - setup
     - +1,389.1
     - +1,477.4
     - +1,529.1
   * - shift
     - hold
     - +21.9
     - +18.1
     - +5.2

Weaknesses left: the shift session of the ECO still repairs hold without
seeing the functional setup, and the two final-stage swaps name their
cells, so they serve this layout only; a new layout needs the ECO to judge
both modes. A ``make signoff`` of 1703483 from an empty ``build/`` has not
been run.
