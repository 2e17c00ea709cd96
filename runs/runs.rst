Runs
====

Every run that decided something, newest last. Timing is setup at the
slow corner (SS) in the func mode and hold at the fast corner (FF): with
ideal clocks and estimated wires up to placement, propagated clocks from
the clock tree on, and from the sign-off command's extraction for routed
runs. Records: ``synth_trial.rst`` (synthesis and sizing),
``placement.rst`` (placement runs 1 to 5), ``cts_trial.rst`` (first clock
tree, failed), ``clock_tree.rst`` (tree trials and the final tree),
``signoff_runs.rst`` (whole sign-off runs on routed layouts),
``closure_route5.rst`` (route-5 and its final-stage ECOs),
``timing_model.rst`` (the Liberty models against the flat block),
``hold_recovery.rst`` (release 1.1), ``reset_entry.rst`` (release 1.2),
``capture_burst.rst`` (the burst figure of the interface specification).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - synth-trial
     - dca8901
     - synthesis
     -
     -
     -
     -
     - 103,834
     - 12,976
   * - synth-l16
     - 7a6a64d
     - synthesis
     -
     -
     -
     -
     - 57,989
     - 7,304
   * - synth-l8
     - 27443d8
     - synthesis
     -
     -
     -
     -
     - 52,884
     - 6,614
   * - place-1
     - working tree of 7a6a64d
     - placement
     - +0.2 / 0
     - -12.3
     - not routed
     - not routed
     - 62,906
     - 8,718
   * - place-5
     - d33d62a (CI run in a fresh clone)
     - placement
     - +0.6 / 0
     - -12.1
     - not routed
     - not routed
     - 55,880
     - 7,837
   * - cts-1
     - d33d62a flow, place-5 database
     - clock tree, failed at legalization
     - -9.2 (trial session)
     - repaired to +10 before the failure
     - not routed
     - not routed
     - 4,762 hold buffers added
     -
   * - cts-7
     - c1b8699 flow (twiddle gap, clocks on M6 and M7), re-placed
     - clock tree and repair
     - +0.4 / 0 (estimate)
     - +8.8 (estimate)
     - not routed
     - not routed
     - 2,049 hold buffers added
     -
   * - route-1
     - working tree before c1b8699 (cts-6, clocks on M4 to M7)
     - detailed route, fill, GDS (signoff-route1)
     - -12.8 / -39.5 (6 endpoints)
     - -6.1 (8 endpoints)
     - 0
     - 0 router markers, 0 DRC violations
     - 62,670 placed (sign-off count)
     - 8,481
   * - route-2
     - working tree after 67d1169 (first ECO stage)
     - routed, ECO, fill, GDS (signoff-route2)
     - -46.1 / -794.5 (43 endpoints)
     - -13.9 (45 endpoints)
     - 0
     - 31,252 router markers after the ECO (patches lost)
     - 60,920
     - 8,354
   * - route-3
     - 4ac619e
     - routed, ECO with margins, fill, GDS (signoff-route3)
     - -67.9 / -3,650 (96 endpoints)
     - -3.5 (1 endpoint)
     - 0
     - 0 router markers
     - 63,395
     - 8,551
   * - route-4
     - 733bf64 (make signoff in a fresh clone)
     - routed, incremental ECO, fill, GDS, views (signoff-route4, runs/closure.rst)
     - -32.1 / -324.5 (27 endpoints, FIFO crossing)
     - met
     - 0
     - 0 router markers
     - 69,271
     - 9,071
   * - route-5
     - e2b4b5f (make signoff in a fresh clone)
     - routed, incremental ECO, fill, GDS, views (signoff-route5, runs/closure_route5.rst)
     - -23.6 / -23.6 (1 endpoint, cfg_out_ready to cfg_out_valid)
     - +5.2
     - 0
     - 0 router markers
     - 67,190
     - 8,937
   * - route-5b
     - 974c56e (route-5's stages to the ECO, final stage and later redone)
     - final stage: 22 lane buffers in SLVT (runs/closure_route5.rst); its sign-off run read the same setup miss
     - -23.6 / -23.6 (the same endpoint)
     - +5.2
     - 0
     - 0 router markers
     - 67,190
     - 8,937
   * - route-5c
     - 1703483 (route-5's stages to the ECO, final stage and later redone)
     - final stage: lane buffers and the cfg_out_ready path in SLVT (signoff-route5c)
     - +7.3 / 0 (cfg_in_valid to cfg_out_valid)
     - +5.2
     - 0
     - 0 router markers
     - 67,190
     - 8,937
   * - route-6
     - 95efa6a (``make signoff`` in a fresh clone, empty ``build/``); views and sign-off redone at f801441
     - sign-off (signoff-release); every stage through the ECO byte for byte route-5's, the final database, DEF and netlist route-5c's
     - +7.3 / 0 (cfg_in_valid to cfg_out_valid)
     - +5.2
     - 0
     - 0 router markers
     - 67,190
     - 8,937
   * - gate-11
     - a4cca5e (working build, stages to the stitch copied from route-6's build)
     - shift-hold stage: tree equal to 1.0's, scan shift simulation of the new chains passes (runs/hold_recovery.rst)
     - +0.7 / 0 (placed, tree stage)
     - +4.9 (shift, placed)
     -
     -
     - 1,612 hold cells so far
     -
   * - route-7
     - a4cca5e (working build, continued from gate-11)
     - stopped in the global-route stage's hold repair (2,834 endpoints under the 18 ps margin, most of them direct scan hops)
     - -167.9 before repair (global route)
     -
     -
     -
     -
     -
   * - route-8
     - a4cca5e to the shift-hold stage in a fresh clone with an empty ``build/``, then 70a1998 in the same clone; ECO shift session again at 138d90f
     - sign-off run signoff-record-8: slew on one net and shift hold -0.6 ps at SS failed, every other item passed (runs/hold_recovery.rst)
     - +22.0 / 0
     - +12.0 (func), +6.7 (shift)
     - 0
     - 0 router markers
     - 60,917
     - 8,474
   * - route-9
     - 7573672 (route-8's stages to the detailed route, stamped by hand)
     - ECO, final, GDS; sign-off of slack and electrical only passed (runs/hold_recovery.rst)
     - +21.9 / 0
     - +12.0 (func), +5.9 (shift)
     - 0
     - 0 router markers
     - 2,437 hold cells
     -
   * - route-10
     - 82e2fdc, ``make signoff`` in a fresh clone with an empty ``build/`` (2 h 59 min 48 s); sign-off runs at 16534ea and d7c7ab1 on the same build
     - release 1.1: stages equal to route-8's and route-9's; signoff-record-10 and signoff-release-10 (runs/signoff_runs.rst)
     - +21.9 / 0
     - +12.0 (func), +5.9 (shift)
     - 0
     - 0 router markers
     - 60,955
     - 8,476
   * - route-11
     - 837469d to the detailed route, ``make signoff`` in a fresh clone with an empty ``build/``; ECO stage and the rest at c783657 and again at 689be73 in the same clone; sign-off runs at b21e6a3 and a52bfb0 on the same build
     - release 1.2 (reset entry): ECO check failed at -12.9 ps at 837469d, closed by the ECO's setup session; signoff-record-11 and signoff-release-11 (runs/reset_entry.rst, runs/signoff_runs.rst)
     - +26.7 / 0
     - +12.0 (func), +3.0 (shift)
     - 0
     - 0 router markers
     - 60,399
     - 8,435

The CI run of d33d62a in a fresh clone (``bash .ci/run`` with an empty
HOME) took 28 min 38 s and ended ``7 passed, 0 failed``. Its placed
figures equal those of place-5 to the last digit, and ``signoff --early``
on its placed database passed lock, placement, exceptions, constrained and
sdc.
