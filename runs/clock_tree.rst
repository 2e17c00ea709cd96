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
     - routed with clock nets on M4 to M7 (route-1): 375.9 ps insertion
       and 101.2 ps register skew at SS from the routed SPEF, against 72.5
       ps estimated; one level-5 net took 59 ps of wire delay and 178 ps
       of slew to its far leaf buffer
   * - cts-7
     - floorplan with the twiddle gap, re-placed; clock nets on M6 and M7
       and estimated there; clock pin slew pass (no driver over 50 ps)
     - mean register arrival 296.7 ps estimated; macros 266 to 310 ps
       against a 266.7 ps target; 2,049 hold buffers; the final tree

The lane spread of cts-5 came from the valid bit: its AND3x1 drove 6.6 fF,
and its data arrived about 50 ps after the data bits (105.7 ps against
52.7 to 61.2 ps in lane 2). With every lane gate an AND3x2 in SLVT, a trial
on the cts-5 database read at most 23.3 ps at SS and 14.3 ps at FF.

The name clash: the scan enable tree of the placement stage gave each buffer
and its output net one name. Icarus refused the written netlist (547
duplicate declarations) in the scan shift simulation of a trial netlist.

The final tree (cts-7, routed as route-3)
-----------------------------------------

``scripts/clock_report.tcl`` on the final database (route-3, after the
second ECO stage) with the SPEF of ``flow/views.tcl``, run by ``make
signoff-clocks``, one corner a session. Limits: insertion 350 ps, skew
80 ps, lane spread 40 ps. The same report on route-2 read 354.1 ps, 85.9 ps
and 97.4 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - core_clk insertion, latest register
     - 359.2 ps (over the limit)
     - 255.2 ps
   * - core_clk register skew (7,204 registers)
     - 81.4 ps (over the limit)
     - 72.6 ps
   * - core_clk macro skew (20 macros)
     - 55.0 ps
     - 41.4 ps
   * - macro lead (mean register less mean macro arrival)
     - 22.8 ps
     - 14.0 ps
   * - core_clk skew over registers and macros
     - 93.1 ps (over the limit)
     - 77.3 ps
   * - cap_clk insertion, skew (756 registers)
     - 137.6 ps, 23.1 ps
     - 83.8 ps, 13.0 ps
   * - capture lane spread, lanes 0 to 3
     - 12.2, 8.1, 21.5, 13.8 ps
     - 7.1, 8.4, 14.1, 8.1 ps
   * - capture lane slack, worst setup and hold
     - 249.5 ps, 183.4 ps
     - 261.5 ps, 225.6 ps

Moving the clock nets to M6 and M7 took the routed register skew at SS from
101.2 ps (route-1) to 85.9 (route-2) and 81.4 ps (route-3), and the
insertion from 375.9 to 354.1 and 359.2 ps. The tree is the same in
route-2 and route-3; their routes and repairs differ, and the cause of the
5 ps between them has not been traced. The earliest register is
one of the correlator's products, behind its clock gate; the latest at SS
is u_packet.memory_word[87]. The insertion, the register skew at SS and the
skew over registers and macros at SS stay open in signoff/pending. The
macro lead is 22.8 ps against the planned 30 ps; hold buffers at the macro
inputs cover the rest, as the plan allows.

Closure attempts on core_clk (route-4)
--------------------------------------

Route-3's clock paths were read at SS from the routed SPEF. The latest
register, u_packet.memory_word[87], took its clock through the pin and the
clock mux (28 ps), the BUFx24 trunk driver (25 ps), 15 ps of trunk wire,
the register-tree root buffer and five H-tree levels (about 27 ps each),
then 30 ps of wire into its leaf buffer (105 ps of slew) and the leaf
(34 ps), 359 ps in all. The bulk of the ungated tree arrived at 301 to
320 ps, and 26 leaf buffers (about 290 registers, among them the port
registers of the packet unit) at 349 to 359 ps. Their level-5 tips sat
east of the coefficient macros while the leaves lay 45 to 78 um west of
them: the tree builder had clustered leaves across the macros. The gated
branches sat at 278 to 323 ps.

Each attempt ran on the route-4 placement (RTL of dd7915b). The
global-route estimate is a session that routes the clock-tree database
globally (3 threads) and reads ``estimate_parasitics -global_routing`` at
SS. Only attempt 2 was routed.

.. list-table::
   :header-rows: 1

   * - attempt
     - change after the tree builder
     - judged on
     - insertion SS (ps)
     - register skew SS (ps)
     - skew with macros SS (ps)
   * - 1
     - tree buffers of the last two levels moved onto their loads' centroid
     - global-route estimate
     - 406.4
     - 119.1
     - 127.4
   * - 2
     - each leaf buffer hung on the nearest tip (25 of 347 moved)
     - global-route estimate
     - 351.7
     - 59.2
     - 75.9
   * - 2
     - the same
     - routed, extracted (route-4, before the ECO)
     - 365.0
     - 82.4
     - 89.9
   * - 3
     - attempt 2 with ``-balance_levels`` to the tree builder
     - global-route estimate
     - 351.7
     - 59.2
     - 75.9
   * - 4
     - attempt 2, each clock gate fed from the tree net that puts its registers' mean on the ungated mean (placement estimate)
     - placement estimate only, stopped
     - not measured
     - not measured
     - not measured

Attempt 1 only moved the long wire above the tips (a tip output at 328 ps
against 288 ps for an unmoved one). Attempt 2 took the ungated tree to
297 to 346 ps routed, so the leaves across the macros are cured: its
latest register is 13 ps earlier than route-3's. The miss moved to the
gated branches. Routed, the transform unit's gated branch (1,537
registers, one level deeper than the others) arrives at 341 to 365 ps,
25 ps after the ungated median, and the correlator's at 283 to 312 ps,
33 ps before it. Attempt 3 left the tree unchanged to the last digit.
Attempt 4 read the transform branch 6.8 ps before the ungated mean at the
placement estimate, against 25 ps after it routed, so a balance judged
on placement parasitics moves the wrong branches. It was stopped before
the tree repair and not routed.

The branch offsets per gate, median arrival at SS:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - global-route estimate (ps)
     - routed (ps)
   * - ungated
     - 3,559
     - 320.8
     - 326.7
   * - transform gate
     - 1,537
     - 336.0
     - 351.3
   * - correlator gate
     - 930
     - 305.8
     - 293.3
   * - error gate
     - 403
     - 309.8
     - 320.0
   * - update gate
     - 367
     - 327.4
     - 337.0
   * - capture gate
     - 309
     - 318.1
     - 310.7
   * - drive gate
     - 182
     - 321.3
     - 334.4
   * - macros
     - 20
     - 289.8
     - 293.9

The next change follows from this table: each clock gate is fed again
after global routing, from the tree net that brings its branch's median
onto the ungated median on global-route parasitics, and the transform
branch loses its extra level. It has not been run.

Closure attempt 5 (route-5)
---------------------------

The change was read from the routed branch offsets above, not from an
estimate, since the estimates had read the transform branch too early. The
global-route estimate below is the session of attempts 1 to 4 (global
route at 3 threads, ``estimate_parasitics -global_routing`` at SS), here
on the database after the shift-mode hold stage, and for route-4 on that
stage's database too, so that both rows stand on the same basis. That
basis reads the gated branches later than the routed layout did (route-4:
latest register 376.8 ps there, 365 ps routed before the ECO).

.. list-table::
   :header-rows: 1

   * - change after the tree builder
     - latest register SS (ps)
     - register skew SS (ps)
     - skew with macros SS (ps)
   * - route-4 (attempt 2), same basis
     - 376.8
     - 84.9
     - 100.7
   * - 5a: transform gate fed one tree level higher, correlator gate
       behind a BUFx12 of its own (stopped)
     - 380.9
     - 80.6
     - 104.0
   * - 5: the buffer under the transform gate taken out (gate ICGx8DC),
       correlator gate behind a BUFx12 of its own; far registers moved
     - 347.1
     - 46.2
     - 70.4

Branch offsets from the ungated median on this basis, in ps:

.. list-table::
   :header-rows: 1

   * - branch
     - route-4
     - 5a
     - 5
   * - transform gate
     - +41.2
     - +14.9
     - -5.0
   * - correlator gate
     - -24.1
     - +9.1
     - +3.5
   * - update gate
     - +32.5
     - +52.4
     - +16.9
   * - drive gate
     - +27.0
     - +46.3
     - +10.9
   * - capture gate
     - -0.9
     - +11.3
     - -1.9
   * - error gate
     - +0.4
     - +5.5
     - -2.7
   * - macros (median)
     - -33.0
     - -29.5
     - -34.2

5a moved the transform branch as meant, but the gate's long branch on the
shared upper net (clkbuf_0_core_root_clk, then 38.8 fF) put 88 ps on the
next buffer's stage, so the drive and update branches and the macros fed
below them came 20 ps later, and the twiddle macro, whose tap the macro
lead step then chose on the placement estimate, came at 378 ps. 5a was
stopped there. Attempt 5 went into route-5.

Routed, the project's clock report on route-5 (``make signoff`` in a fresh
clone at e2b4b5f, extracted SPEF, one corner a session) read:

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 SS
     - route-5 SS
     - route-5 FF
   * - core_clk insertion, latest register
     - 366.2 ps
     - 341.8 ps
     - 233.8 ps
   * - core_clk register skew
     - 83.5 ps
     - 45.0 ps
     - 39.7 ps
   * - core_clk skew over registers and macros
     - 90.8 ps
     - 68.9 ps
     - 57.9 ps
   * - macro lead
     - 32.1 ps
     - 30.1 ps
     - 19.8 ps

Insertion and skew meet the limits of 350 and 80 ps at both corners. The
latest register at SS is now packet_capm_wdata[63] on the ungated tree,
the earliest coefm_rdata[233]. Route-5b and route-5c change no clock net,
and their clock reports read the same figures.

Route-10 (release 1.1)
----------------------

The tree of route-10 is 1.0's cell for cell (gate-11 and the byte-identical
tree stage of route-10). The clock report of route-10 (``make
signoff-clocks`` inside ``make signoff`` of 82e2fdc, extracted SPEF of the
views stage, one corner a session), its CLOCK and LANE lines as printed::

    CLOCK ss core_clk registers 7287 insertion 334.8 skew 43.2 mean 311.6 (earliest coefm_rdata[233]$_DFFE_PP_/CLK, latest packet_coefm_wdata[106]$_SDFF_PP0_/CLK)
    CLOCK ss core_clk macros 20 insertion 305.0 skew 42.3 mean 282.2 lead 29.4 (earliest u_drive_ram3.macro/clk, latest u_capture_ram3.macro/clk)
    CLOCK ss core_clk overall skew 72.0
    CLOCK ss cap_clk registers 756 insertion 137.8 skew 18.6 mean 123.3
    LANE ss 0 spread 12.0 (late 12.0, early 10.9) setup_slack 195.4 hold_slack 244.4
    LANE ss 1 spread 6.9 (late 6.9, early 6.7) setup_slack 209.7 hold_slack 238.5
    LANE ss 2 spread 6.9 (late 6.9, early 5.8) setup_slack 208.0 hold_slack 241.3
    LANE ss 3 spread 22.5 (late 22.5, early 20.8) setup_slack 190.1 hold_slack 244.5
    CLOCK ff core_clk registers 7287 insertion 232.9 skew 42.0 mean 205.8 (earliest u_correlator.product[0][27]$_DFF_P_/CLK, latest packet_coefm_wdata[106]$_SDFF_PP0_/CLK)
    CLOCK ff core_clk macros 20 insertion 206.2 skew 32.2 mean 186.9 lead 18.9 (earliest u_drive_ram3.macro/clk, latest u_capture_ram3.macro/clk)
    CLOCK ff core_clk overall skew 58.9
    CLOCK ff cap_clk registers 756 insertion 83.8 skew 10.3 mean 76.9
    LANE ff 0 spread 6.9 (late 6.9, early 5.6) setup_slack 226.6 hold_slack 263.4
    LANE ff 1 spread 5.2 (late 5.2, early 4.6) setup_slack 232.7 hold_slack 261.1
    LANE ff 2 spread 4.7 (late 4.7, early 4.1) setup_slack 231.0 hold_slack 261.8
    LANE ff 3 spread 20.2 (late 20.2, early 13.0) setup_slack 220.0 hold_slack 263.1
    CLOCK REPORT PASS

Against route-5 at SS: the latest register is 7.0 ps earlier (334.8 ps),
the earliest macro (u_drive_ram3) 10.1 ps earlier, so the skew over
registers and macros reads 72.0 ps against 68.9 (limit 80). The LANE
lines come from the capture report's computation and equal the capture
report of the same layout (``handoff/capture_report.rst``).

Release 1.2, route-11
---------------------

Route-11 is a new layout from synthesis on, so its tree is built anew by
the same tree stage. Its clock report (``make signoff-clocks`` inside the
third ``make signoff`` of route-11, at 689be73), CLOCK and LANE lines as
printed::

    CLOCK ss core_clk registers 7287 insertion 340.8 skew 45.4 mean 317.0 (earliest coefm_rdata[255]$_DFFE_PP_/CLK, latest packet_coefm_wdata[119]$_SDFF_PP0_/CLK)
    CLOCK ss core_clk macros 20 insertion 317.1 skew 47.5 mean 286.0 lead 31.0 (earliest u_drive_ram3.macro/clk, latest u_target_ram.macro/clk)
    CLOCK ss core_clk overall skew 71.2
    CLOCK ss cap_clk registers 756 insertion 135.6 skew 18.3 mean 121.5
    LANE ss 0 spread 12.5 (late 12.5, early 10.9) setup_slack 207.7 hold_slack 235.4
    LANE ss 1 spread 8.6 (late 8.6, early 8.3) setup_slack 209.4 hold_slack 239.1
    LANE ss 2 spread 5.7 (late 5.7, early 5.1) setup_slack 209.1 hold_slack 241.7
    LANE ss 3 spread 23.6 (late 23.6, early 21.3) setup_slack 190.3 hold_slack 243.7
    CLOCK ff core_clk registers 7287 insertion 239.1 skew 46.0 mean 210.3 (earliest coefm_rdata[255]$_DFFE_PP_/CLK, latest packet_coefm_wdata[119]$_SDFF_PP0_/CLK)
    CLOCK ff core_clk macros 20 insertion 214.0 skew 36.6 mean 190.2 lead 20.1 (earliest u_capture_ram1.macro/clk, latest u_target_ram.macro/clk)
    CLOCK ff core_clk overall skew 61.7
    CLOCK ff cap_clk registers 756 insertion 83.2 skew 10.3 mean 76.3
    LANE ff 0 spread 8.8 (late 8.8, early 7.5) setup_slack 233.3 hold_slack 255.1
    LANE ff 1 spread 5.4 (late 5.4, early 4.8) setup_slack 232.6 hold_slack 261.5
    LANE ff 2 spread 2.8 (late 2.8, early 2.6) setup_slack 232.6 hold_slack 261.9
    LANE ff 3 spread 21.8 (late 21.8, early 13.9) setup_slack 219.6 hold_slack 262.8
    CLOCK REPORT PASS

Against route-10 at SS the latest register is 6.0 ps later (340.8 ps, 9.2
ps under the limit) and the skew over registers and macros 0.8 ps smaller
(71.2 ps). At FF the register skew reads 46.0 ps and the skew over
registers and macros 61.7 ps. Lane 3 again has the largest spread (23.6 ps
at SS), set by its valid bit.
