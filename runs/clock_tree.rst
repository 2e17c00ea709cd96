Clock tree runs
===============

``flow/cts.tcl`` builds the trees on the stitched database. The first trial
(cts-1) is recorded in ``cts_trial.rst``. Figures here were read at SS, in
a session with both corners loaded and placement parasitics (clock wires on
M5), so they are not report figures. The clock report figures at the end
come from ``scripts/clock_report.tcl``, one corner a session.

Tree trials on a stale database
-------------------------------

Trials A to F ran the tree builder alone (4 threads each, about 2 minutes)
on a stitched database that ``build/stitch`` still held from an earlier,
larger placement (8,562 flops, CORR_LAGS 16). Their figures are the latest
register clock arrival and the spread of the ungated registers. They chose
the settings below, not the final figures.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - latest register (ps)
     - ungated spread (ps)
   * - A
     - BUFx12 LVT tree, ICGx1 RVT clock gates, AO21x1 clock mux
     - 499.7
     - 54.2
   * - C
     - A with ``-balance_levels``
     - 499.7 (no change; the option is obsolete in this OpenROAD)
     - 54.2
   * - B
     - SLVT tree buffers, ICGx4 SLVT clock gates
     - 423.4
     - 46.8
   * - D
     - B with the mux sized to AO21x2 SLVT
     - 371.7
     - 46.8
   * - E
     - D with sink clusters of 30 within 60 um
     - 391.4
     - 48.3
   * - F
     - D with sink clusters of 40 within 80 um
     - 367.0
     - 58.2

D was taken. A path report of B showed 135 ps from the core_clk pin to the
mux output: after the script had set the mux beside its pin, a later step
of the session left it in the core, 90 um from the pin (where global
placement had put it), so the port and the AO21x1 drove that wire. The mux is now placed
on the row nearest its pin, legalized and fixed (FIRM).

Runs on the current placement
-----------------------------

All on the stitched database of the CORR_LAGS 8 placement (7,960 flops).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - cts-2
     - mux placed by row containing the pin's x
     - stopped: the row under the pin lies below a 256x128 macro, so the
       mux landed at y = 86 um. Rows are now searched by distance.
   * - cts-3
     - each macro pin on a BUFx12 of its own, input on a tree net driven
       within 40 um
     - failed: no tree net lies within 40 um of u_target_ram
   * - cts-4
     - reach 120 um
     - macros 267 to 383 ps against a 284 ps target; the buffers' long input
       wires on upper levels delayed those levels' registers by up to 40 ps
       (latest register 385 ps)
   * - cts-5
     - a feeder buffer at the tapped net's driver and the BUFx12 at the pin;
       a BUFx24 trunk driver beside the core_clk mux
     - mean register arrival 314.0 ps (330.5 before the trunk driver);
       macros 285 to 327 ps; registers 351.8 ps latest, 72.5 ps skew;
       capture lane spread up to 57.2 ps (lane 2)
   * - cts-6
     - capture lane gates sized to AND3x2 SLVT; nets renamed apart from
       instances of the same name
     - see below

The lane spread of cts-5 came from the valid bit: its AND3x1 drove 6.6 fF,
and its data arrived about 50 ps after the data bits (105.7 ps against
52.7 to 61.2 ps in lane 2). With every lane gate an AND3x2 in SLVT, a trial
on the cts-5 database read at most 23.3 ps at SS and 14.3 ps at FF.

The name clash: the scan enable tree of the placement stage gave each buffer
and its output net one name. Icarus refused the written netlist (547
duplicate declarations) in the scan shift simulation of a trial netlist.
