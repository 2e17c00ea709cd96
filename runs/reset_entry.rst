Reset entry and route-11 (release 1.2)
======================================

Cause
-----

``cfg_in_ready`` and ``cfg_out_valid`` (``dpd_packet``) and ``drv_valid``
(``dpd_drive``) were registers, or a select of registers, that the
synchronous reset clears. The core reset pin reaches the logic through the
two stages of ``u_core_reset_sync``, so the logic is in reset after the
second edge that samples the pin low (E2), and the three registers cleared
only at E3. In the cycle before E3 a port could still show ready or valid,
and a beat moved at E3 into a unit that was in reset: a REG_READ presented
there was taken and dropped, and no response ever came for it.

Fix
---

Each of the three outputs is ANDed with the synchronized core reset
(837469d). In test_mode the reset is the pin itself, so the ports fall with
it. The bench (c1002d7) keeps its own copy of the two synchronizer stages
and judges the three ports at every edge while the copy says the logic is
in reset, from E3 to the end of the synchronizer tail. Its resets run has a
reset-entry case: four core reset entries per seed with a drive beat held
by ``drv_ready`` low, a response held by ``cfg_out_ready`` low, the pin
falling between edges, the readies rising before E2 or in the cycle before
E3, and a REG_READ presented only in the cycle before E3.

.. list-table:: Bench resets runs
   :header-rows: 1

   * - RTL
     - seeds 1, 2, 3
     - messages
   * - release 1.1 (e7c5c4c) with the new bench
     - BENCH FAIL, 35 errors each (error limit raised)
     - ``cfg_in_ready high at E3 of a core reset`` (12 a seed, 10 of them from the older reset cases), ``cfg_out_valid`` (2), ``drv_valid`` (5); the new case: ``not low at E3`` and ``beat moved at E3`` for every port
   * - release 1.2 (837469d and later)
     - BENCH PASS
     - none; all 12 bench runs pass (Verilator, the sign-off command's build line)

The run without a raised error limit stops at the first error, 34.9 us into
the run, at a core reset of the existing memory-load case. Deliberately
broken copies of the bench set-up (a one-cycle drive stall, a response not
held, ``cfg_out_ready`` kept low, the request presented after the reset)
each fired their own check. The case runs with test_mode low only, and with
pin changes between edges only; the ports are sampled at the falling edge.

Route-11
--------

Route-11 was built by ``make signoff`` in a fresh clone with an empty
``build/``, 8 threads on cores 0 to 7. Every run is deterministic at that
thread count: the shift session's database of the second ECO run equalled
the first one's byte for byte.

.. list-table::
   :header-rows: 1

   * - command
     - commit
     - result
   * - ``make signoff``, 1 h 30 min 21 s, 17.0 GB
     - 837469d
     - synthesis (52,642 cells) to the detailed route (0 markers, 638,677 um) in 1 h 0 min; the ECO check failed, func setup -12.9 ps at SS
   * - ``make signoff`` again
     - c783657
     - ECO check passed (+27.5 ps at SS); the sign-off run failed electrical (two pins over the slew limit) and crossings (chains 14 and 15 end on other cap_clk flops than the crossing entry named); the run was stopped before its end, when the next ``make`` was started by mistake in the same build
   * - ``make signoff`` again, 1 h 24 min 42 s, 17.4 GB
     - 689be73
     - ECO stage again (42 min), final, GDS, views; every project step passed; the sign-off run failed only rebuilt, against the 1.1 views then in ``handoff/`` (28 passed, record 16 of 16)

The ECO check of the first command read::

    ECO CHECK ss func setup -12.9 ps hold 29.5 ps
    FAIL ss func setup -12.9 ps under 7.3
    ECO CHECK ff func setup 219.6 ps hold 12.0 ps

The func session had repaired to +30.0 ps on nets without wires and read
-69.6 ps once its changed nets were routed. All 26 endpoints under zero ran
through ``wire21566``, a BUFx2 that the session's slew repair put at the
driver of a 132 um net (``place16612`` to three gates 55 um away). The
router laid the new net over 159 um, 33.8 fF with 225 ps of slew at SS.
The shift session's slew repair split that net again, which left -12.9 ps.
The sign-off run of the second command found two more nets of the same kind
over the slew limit (``_70952_/C2`` 367.1 ps and ``_70882_/C2`` 327.0 ps at
SS, driven by ``wire21552`` and ``wire21555``).

The ECO stage now ends with a setup session (``flow/eco.tcl``, MODE=setup)
on the shift session's database, timed from its own extraction. It sizes up
the BUF driver of every net with a pin over 288 ps (10% under the limit)
and runs a setup repair with a 20 ps margin that only sizes cells and swaps
threshold voltages, so no net changes its pins:

.. list-table:: ECO sessions of route-11 (flow timing, SS / FF)
   :header-rows: 1

   * - after
     - func setup
     - func hold
     - changes
   * - func session, routed
     - -69.6 / +220.5 ps
     - +29.5 / +11.0 ps
     - 526 cells new, resized or moved
   * - shift session, routed
     - -12.9 / +219.6 ps
     - +29.5 / +12.0 ps
     - 267 cells
   * - setup session, routed
     - +26.7 / +219.6 ps
     - +29.5 / +12.0 ps
     - ``wire21552`` and ``wire21555`` BUFx2 to BUFx4, three cells to SLVT; 9 nets routed again

Sign-off then read ``_70952_/C2`` at 300.7 ps at SS, the worst slew of the
block, under the 320 ps limit. A scratch run of the same session before the
build, on a copy of the shift session's database at 6 threads, gave the
same figures.

Not done here: a fix at the source, so that the func session's slew repair
times new nets with estimated wires; the setup session catches the result
after routing instead. The crossing entry for scan_out names route-11's tail
flops and must follow the chains if the tree changes. The record and
release runs are in runs/signoff_runs.rst.
