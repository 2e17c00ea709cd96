Sign-off runs
=============

Whole runs of ``signoff run signoff/seymouria_dpd.toml`` on routed
layouts, newest last. Each failing class has a line below with the tool's
own words, cut to the first items. The figures of each run are in its
``build/signoff/NAME/report.json``, which is not committed.

signoff-learn (first routed layout)
-----------------------------------

Layout: a route of the cts-4 tree (macro pins hung by one buffer within
120 um, clock nets on M4 to M7), one repair round on global routes, 22 min
43 s of detailed routing at 8 threads (13.5 GB), one marker left. Its nets
were renamed apart from instances by hand before the run. Run with 7 jobs,
23 minutes. Verdict: SIGNOFF FAIL, 23 checks passed.

::

    FAIL  crossings    unlisted/func: 6026 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 20 pins over; worst _70902_/A2 0.3682 ns (at most 0.32)
                       port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[14], scan_in[5]
    FAIL  slack        setup/func/SS: -0.017751 ns; 5 of 17566 endpoints miss
                       hold/func/FF: -0.009456 ns; 8 of 17372 endpoints miss
                       hold/shift/SS: -0.20683 ns, u_core_reset_cap_sync.stage_flop[1].flop/QN to
                         u_cap_reset_core_sync.stage_flop[1].flop/SI; 258 of 25528 endpoints miss
    FAIL  clocks       slew/func/TT: 65.169 ps (at most 60), drv_data[50]$_SDFFE_PP0P_/CLK; 16 of 7960 pins over
    FAIL  routing      rules/Metal_Spacing/M4: 1: inst:u_error_ram7.macro and u_twiddle_ram.macro_rdata[0]
    ERROR record       runs/signoff.csv has no row for seymouria_dpd

What followed: the crossings are listed in signoff/seymouria_dpd.toml with
their schemes; the twiddle macro stands 2.16 um above the error macro; the
scan_in ports get buffers and the shift mode its own hold repair
(``flow/shift_hold.tcl``); the routing stage repairs twice, with slew and
capacitance margins.

signoff-route1
--------------

Layout: the cts-6 tree (feeders for the macro clocks, trunk driver, lane
gates), shift-mode hold repair (2,050 buffers at a 5 ps margin), two repair
rounds on global routes, detailed route with no marker; no ECO. Clock nets
on M4 to M7. Run with 8 jobs. Verdict: SIGNOFF FAIL, 25 checks passed,
among them routing (no marker), drc (0 violations; 57,342 markers in rules
that stock blocks break too), lvs, gatesim, equiv, rtl, crossings, ir
(1.68%, 11.8 mV) and power (131.3 mW).

::

    FAIL  electrical   slew/func/SS: 75 pins over; worst _70620_/A2 0.366 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.012814 ns; 6 of 17566 endpoints miss
                       hold/func/FF: -0.006091 ns, cfg_in_data[8] to u_packet.payload[8]; 8 of 17381 endpoints miss
                       hold/shift/FF: -0.032731 ns, cfg_in_data[8] to u_packet.payload[8]; 33 of 25528 endpoints miss
    FAIL  clocks       port_skew/func/SS/core_clk: 0.055034 ns (at most 0.04705),
                         u_packet.payload[30]$_SDFFE_PP0P_/CLK at 0.3505, mean 0.2955; 10 of 337 port registers over
    ERROR record       runs/signoff.csv has no row for seymouria_dpd

The clock report on this layout (SPEF of ``flow/views.tcl``) read core_clk
insertion 375.9 ps and register skew 101.2 ps at SS, with one level-5 net
taking 59 ps of wire delay to its far leaf buffer. What followed: clock
nets on M6 and M7, and the ECO stage on the routed database.

signoff-route2
--------------

Layout: the cts-7 tree with clock nets on M6 and M7, shift-mode hold
repair (1,739 buffers), two repair rounds on global routes (setup +0.06 ps,
hold +10.0 ps there), detailed route with no marker (17 min 23 s, 13.0 GB),
then the first ECO stage: a func session (setup -13.5 ps and hold -2.9 ps
read on the routed wires; 6 cells swapped in threshold voltage, 8 hold
buffers) and a shift session (hold -15.4 ps; 76 hold buffers) that routed
the whole block again (22 min 56 s). Run with 8 jobs and ``--record``.

Passed: lock, size, placement, structure, design, grid, equiv, rtl,
corners, crossings, parasitics, exceptions, constrained, clocks (the port
skew and clock slew items of route-1 now pass), sdc, bench, coverage,
mutants, power, gatesim, macros, ir. The record check wrote the run's 14
main figures to ``runs/signoff.csv``.

::

    FAIL  electrical   slew/func/SS: 78 pins over; worst _70623_/A2 0.3719 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.046067 ns, u_packet.macro_index[1]$_SDFFE_PP0P_/QN to
                         u_packet.memory_word[52]$_SDFFCE_PN0P_/D; 43 of 17566 endpoints miss
                       hold/func/FF: -0.013936 ns; 45 of 17381 endpoints miss
                       hold/shift/FF: -0.015537 ns, cfg_in_data[1] to u_packet.payload[1]; 65 of 25528 endpoints miss
    FAIL  lvs          gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 52.497 um ...
    FAIL  routing      rules/Min_Area/M2: 23705; rules/Corner_Spacing/M5: 46; rules/Lef58EolKeepOut/M3: 18; ...
    FAIL  drc          rule/M2.S.6: 311 of 'Min. corner-to-corner spacing between two M2 : 20nm'; stock blocks have none
                       rule/M2.S.2: 1; gds/wires as under lvs

Reading: the ECO's second session wrote its database after the parasitic
extraction, which drops the detailed router's patches; that left the
Min_Area markers and the shapes missing from the GDS. Its full reroute also
moved setup by 33 ps and hold by about 15 ps from what the repairs had
seen, so the ECO made setup worse (-13.5 to -46.1 ps). What followed: the
database is written before the extraction; the repairs on global routes
and in the ECO keep margins (setup 25 ps, hold 15 ps, slew 35%,
capacitance 20%).

signoff-route3 (the layout of commit 4ac619e)
---------------------------------------------

Layout: the cts-7 tree, shift-mode hold repair, two repair rounds on global
routes with margins (setup -7.6 ps, hold +15.0 ps there; 1,684 hold
buffers), detailed route with no marker (20 min 16 s at 7 cores), then the
ECO stage: the func session read setup -15.4 ps and hold +0.2 ps on the
routed wires, swapped or sized 9 cells and added 679 hold buffers (setup
+16.2 ps, hold +15.0 ps read with the changed nets unrouted); the shift
session read hold -8.1 ps, added 261 hold buffers and routed the block again
(24 min 7 s in all). Run by ``make signoff-run SIGNOFF_FLAGS=--record``,
which wrote ``runs/signoff.csv`` (14 main figures; the file is generated by
the sign-off command and committed as it wrote it).
Verdict: SIGNOFF FAIL, 25 checks passed; failed: slack, clocks, electrical.
The rows of ``signoff/pending`` were written while the run went on; a
later run of slack, clocks and electrical alone (pendcheck) reads each miss
below as open.

::

    FAIL  electrical   slew/func/SS: 10 pins over; worst coefm_rdata[255]$_DFFE_PP_/SI 0.4411 ns (at most 0.32)
                       slew/func/TT: 3 pins over; worst coefm_rdata[255]$_DFFE_PP_/SI 0.3257 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.06794 ns, cfg_out_ready to cfg_out_data[30]$_SDFFE_PP0P_/D;
                         96 of 17566 endpoints miss, by 3.65 ns in all
                       hold/func/FF: -0.003489 ns, u_correlator.capture_position[6]$_DFFE_PP_/QN to
                         u_coef_ram0.macro_wdata[107]$_SDFF_PN0_/SI; 1 of 17381 endpoints miss
                       hold/shift/FF: -0.003489 ns, the same hop; 2 of 25528 endpoints miss
    FAIL  clocks       port_skew/func/SS/core_clk: 0.048688 ns (at most 0.04705),
                         u_packet.payload[12]$_SDFFE_PP0P_/CLK at 0.3355, mean 0.2868; 8 of 337 port registers over

Passed, among the others: lvs, routing (no marker), drc (0 violations in
the 126 of 630 windows that the deck ran on; 58,657 markers in rules that
stock blocks break too), ir (1.70%, 11.9 mV), power (131.3 mW), gatesim,
equiv, rtl, crossings, mutants, and the clock slew items (40.9 ps worst). Reading: the margins and the patch
fix took the slew misses from 78 to 10 pins, hold from -13.9 to -3.5 ps and
cleared routing, drc and lvs, but the ECO's second full route again moved
setup, this time from +16.2 ps (read with 1,447 nets unrouted) to -67.9 ps.
A full reroute after a repair is not a stable ECO here: the next step is an
incremental route of the changed nets only, which crashed in a first trial
(broken connectivity on untouched nets), or repair with the margin that the
reroute takes.

signoff-route4 (the layout of commit 733bf64)
---------------------------------------------

Layout: route-4 (runs/closure.rst), built by ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``, which
also ran the project's checks and this run at its end and wrote
``runs/signoff.csv``. ``make signoff`` took 3 h 14 min 49 s at 8 threads on
seven cores (largest process 16.5 GB) and ended ``5 passed, 3 failed``
(clock report, timing-model check, sign-off run). Verdict: SIGNOFF FAIL,
25 checks passed; failed: slack, clocks, electrical; not applicable:
frozen, antenna, rebuilt, levels, faults, record.

::

    FAIL  slack        setup/func/SS: -0.032093 ns (at least 0), u_capture.gen_lane[3].fifo.entry[2][16]$_DFFE_PP_/QN
                         to cap_result[1]$_SDFFE_PP0P_/D; 27 of 17732 endpoints miss, by 0.3245 ns in all
    FAIL  clocks       slew/func/TT: 75.977 ps (at most 60), coefm_rdata[97]$_DFFE_PP_/CLK; 1 of 8043 pins over
                       slew/shift/TT: the same pin
    FAIL  electrical   slew/func/SS: 8 pins over; worst scan_enable_tree_529/A 0.3685 ns (at most 0.32)
                       slew/func/TT and FF, slew/shift/SS, TT and FF: 6 to 8 pins, the same nets

Passed, among the others: every hold item in both modes (worst +2.7 ps in
shift at FF, +12.3 ps in func at FF), output setup (+23.4 ps at SS), the
port skew of all 424 core_clk port registers (36.6 ps against 47.05), lvs,
routing (no marker), drc (0 violations in the 126 of 630 windows that the
deck ran on; 63,009 markers in 20 rules that stock blocks break too), ir
(1.65%, 11.6 mV), power (131.9 mW), gatesim (24 of 24), equiv, rtl,
crossings, coverage (97.2% lines, 96.2% branches), mutants (29 of 30, 16 of
20) and goals (die area 61,222 um2, iteration 27,201 cycles). The rows of
``signoff/pending`` were written after this run from its report; it ran
with an empty list, so its verdict is FAIL and not OPEN. Reading: the port
and macro-select misses of route-3 are gone, hold is met, and the misses
left have the causes in runs/closure.rst.

A later run of slack, clocks and electrical alone with these rows
(pendcheck4, on the working build, whose views equal route-4's byte for
byte) read all three as open: ``SIGNOFF PARTIAL ... open: slack, clocks,
electrical``.

signoff-route5 (the layout of commit e2b4b5f)
---------------------------------------------

Run by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty ``build/`` (runs/closure_route5.rst), with the pending rows of
route-4 still listed. Verdict: SIGNOFF FAIL, 25 checks passed; failed:
clocks, electrical, rebuilt; open: slack; not applicable: frozen, antenna,
levels, faults, record.

::

    OPEN  slack        setup/func/SS: -0.023561 ns (at least 0), cfg_out_ready to cfg_out_valid$_SDFFE_PP0P_/D;
                         1 of 17732 endpoints miss, by 0.02356 ns in all
    FAIL  clocks       pending/slew/func/TT: nothing fails under the pending row seymouria_dpd:clocks:slew/func/TT:
                         remove the row (and slew/shift/TT)
    FAIL  electrical   pending/slew/func/SS: nothing fails under the pending row ...: remove the row
                         (and the five other slew rows)
    FAIL  rebuilt      handoff/seymouria_dpd_ss.lib: 1 entries differ from build/views/seymouria_dpd_ss.lib
                         (and the FF model, both SDC); run: there is no file build/views/capture_report.rst

Every measured item of clocks and electrical passed: clock pin slew 33.9
ps at TT (limit 60), no pin over its slew limit in either mode (worst
249.0 ps at SS), port register skew 14.2 ps at SS (limit 47.05). Hold met
in both modes at every corner (worst +5.2 ps at FF). The capture report
had failed on lane 0 (41.3 ps), so it wrote no document. The open setup
miss and its cause are in runs/closure_route5.rst.

signoff-route5c (the final stage of 1703483 on route-5)
-------------------------------------------------------

Run by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 1703483
whose ``build/`` held copies of route-5's stages from synthesis to the ECO;
the final stage and everything after it were redone. The hand-off views
of e453fe8 and the pending list with the timing-model row only were in the
checkout when the sign-off run started. Verdict: ``SIGNOFF PASS
seymouria_dpd: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. Setup +7.3 ps at SS (cfg_in_valid to cfg_out_valid), output setup
+59.6 ps, hold +5.2 ps at FF in both modes, clock pin slew 33.9 ps, no slew
or capacitance miss, rebuilt 6 of 6, DRC 0 violations, IR 1.65%, power
131.9 mW. Route-5b's run (974c56e), which ran before the port path swap,
read the same setup miss as route-5 (-23.6 ps) and passed the rest of
slack, clocks and electrical.

route-6 and release 1.0 (commits 95efa6a and f801441)
-----------------------------------------------------

``make signoff "SIGNOFF_FLAGS=--record --release"`` ran as one command in a
fresh clone of 95efa6a with an empty ``build/`` (8 threads on cores 0 to
7). It took 3 h 38 min 51 s wall time, with a largest process of 16.2 GB,
and built layout route-6: the databases of global route, detailed route
and the ECO are byte for byte route-5's, and the final database, DEF and
netlist byte for byte route-5c's. Every project step passed (clock report,
capture report, view checks with the new late and early models, targets,
scan shift, four-state reset, 23 bad cases each failing as expected). The
sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` ended ``7 passed, 1 failed``. A run of the rebuilt
check alone on that build (rebuilt-6, its own ``--out``) then failed::

    FAIL  rebuilt      3 of 8 items passed
            fail handoff/seymouria_dpd_ss.lib: 12 entries differ from build/views/seymouria_dpd_ss.lib:
              seymouria_dpd/cap_rst_n/timing/related_pin (core_clk against cap_clk), ...
            fail handoff/seymouria_dpd_ff.lib: 432 entries differ from build/views/seymouria_dpd_ff.lib:
              seymouria_dpd/cap_lane0_valid/timing/timing_type (hold_falling against hold_rising), ...

The arcs and values were those of model-5c; write_timing_model had put
some pins' timing groups in another order, and the check compares groups
in order (design review L-16). fa987e4 writes each pin's groups sorted,
and f801441 commits the models in that order.

Release runs, at f801441. In a fresh clone of f801441 whose ``build/``
held copies of route-6's stages, ``make signoff
"SIGNOFF_FLAGS=--record --release"`` redid the views stage (its inputs had
changed) and every project step, which passed again (22 min 28 s, ending
``7 passed, 1 failed`` on the same flag error). Then two sign-off runs of
that build, at the same time on separate cores:

- signoff-record: ``make signoff-run SIGNOFF_FLAGS=--record`` in a second
  fresh clone of f801441 with a copy of the same build, 26 min 33 s,
  9.6 GB. Verdict ``SIGNOFF PASS seymouria_dpd: 29 passed; not applicable:
  frozen, antenna, levels, faults, record``. It wrote ``runs/signoff.csv``,
  which came out byte for byte the committed record of signoff-route5c, so
  the file is unchanged.
- signoff-release: ``make signoff-run SIGNOFF_FLAGS=--release``, 29 min
  57 s, 9.3 GB, comparing its figures with the committed record (equal to
  signoff-record's). Verdict ``SIGNOFF PASS seymouria_dpd: 30 passed; not
  applicable: frozen, antenna, levels, faults``; rebuilt 8 of 8 and record
  16 of 16 among them.

Figures of signoff-release, equal to those of signoff-route5c except the
simulation time: setup +7.3 ps at SS (func), hold +34.0, +18.1 and +5.2 ps
at SS, TT and FF in func and +21.9, +18.1 and +5.2 ps in shift, shift setup
+1,389.1 ps at SS, power 131.9 mW, IR drop 1.65% (11.6 mV), DRC 0
violations (62,666 stock markers), wire length 649,867 um, die area
61,222 um2.

route-10 and release 1.1
------------------------

``make signoff`` ran as one command in a fresh clone of 82e2fdc with an
empty ``build/`` (8 threads on cores 0 to 7; 2 h 59 min 48 s, largest
process 16.0 GB) and built layout route-10 (runs/hold_recovery.rst). Every
project step passed. Its sign-off run (signoff-plain-10, out folder
``build/signoff/full``, kept as ``signoff_plain10`` in the build) failed
one item::

    FAIL  rebuilt      1 of 8 items passed, 1 s
            fail handoff/seymouria_dpd_ss.lib: 1 entries differ from build/views/seymouria_dpd_ss.lib: (its groups)
            ...
            fail handoff/capture_report.rst: differs from build/views/capture_report.rst

since ``handoff/`` still held the views of release 1.0. Every other item
passed. Its record check, read for information, failed cell area (8,476.4
against the recorded 8,937) and excepted endpoints (540 against 880). The
excepted endpoints are the endpoints that the crossing and reset
exceptions of the func constraints cover (the ``covers`` lines of the
timing audit): the crossings from cap_clk to core_clk cover 242 of them
and those from core_clk to cap_clk 20, against 327 and 105 in 1.0. The
difference, 85 in each direction, is the scan hops between the two trees:
1.0's chains crossed 169 times, 1.1's once, and in the func mode each such
hop's SI pin is a crossing endpoint.

The views of route-10 were then committed (16534ea), and the same clone,
brought to that commit, ran on the same build:

- signoff-record-10: ``make signoff-run SIGNOFF_FLAGS=--record``, 25 min
  43 s. Verdict ``SIGNOFF PASS seymouria_dpd: 29 passed; not applicable:
  frozen, antenna, levels, faults, record``; rebuilt 8 of 8. It wrote
  ``runs/signoff.csv`` with the figures of route-10: cell area 8,476.4
  um2, excepted endpoints 540, hold slack 0.00587 ns, power 131.761 mW,
  setup slack 0.021948 ns and wire length 641,961 um changed; the other
  eight figures are as before.
- signoff-release-10: the same clone brought to d7c7ab1 (the record
  committed), ``make signoff-run SIGNOFF_FLAGS=--release``, 24 min 20 s.
  Verdict ``SIGNOFF PASS seymouria_dpd: 30 passed; not applicable: frozen,
  antenna, levels, faults``; rebuilt 8 of 8 and record 16 of 16 among
  them. Release 1.1 is d7c7ab1.

Figures of signoff-release-10, equal to those of signoff-plain-10 and
signoff-record-10 except the simulation time: setup +21.9 ps at SS (func,
cfg_in_valid to cfg_out_valid), +149.0 at TT and +214.9 at FF; output
setup +41.8 ps at SS; hold +29.8, +18.3 and +12.0 ps at SS, TT and FF in
func and +13.7, +16.2 and +5.9 ps in shift; shift setup +1,377.7 ps at SS;
clock pin slew 35.6 ps at TT; port register skew 13.6 ps at SS (core_clk);
worst slew 244.8 ps at SS (limit 320); power 131.8 mW; IR drop 1.64% (11.5
mV, VSS); DRC 0 violations (63,202 stock markers); wire length 641,961 um;
die area 61,222 um2.

route-11 and release 1.2
------------------------

Route-11 was built by ``make signoff`` in a fresh clone with an empty
``build/``, in three commands (runs/reset_entry.rst). The sign-off run of
the second command, at c783657, was stopped before its end; it had failed
two classes::

    FAIL  crossings    8 of 10 items passed, 147 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_capture.gen_lane[3].fifo.write_data[15] (cap_clk) to scan_out[14] (core_clk), u_capture.rise_data[30] (cap_clk) to scan_out[15] (core_clk). ...
            fail other/u_capture.gen_lane[*].fifo.entry: u_capture.gen_lane[*].fifo.entry, scan_out*: matches no crossing that an earlier entry has not taken; ...
    FAIL  electrical   9 of 13 items passed, 204 s
            fail slew/func/SS: 2 pins over; worst _70952_/C2 0.3671 ns (at most 0.32), _70882_/C2 0.327 ns (at most 0.32)

The crossing entry now names the tail flops of route-11's chains 14 and 15,
and the ECO's setup session sizes up the drivers of such nets. The sign-off
run of the third command, at 689be73 (signoff-plain-11, kept as
``signoff_plain11`` in the build), failed only rebuilt, against the views of
release 1.1 then in ``handoff/``::

    FAIL  rebuilt      1 of 8 items passed, 0 s
            fail handoff/seymouria_dpd_ss.lib: 1371 entries differ from build/views/seymouria_dpd_ss.lib: ...
    SIGNOFF FAIL seymouria_dpd (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Its record check, read for information, passed 16 of 16 against the record
of route-10. The lock was not compared there, since the clone has no locked
limits beside it. The record and release runs ran from the main checkout,
whose ``build/`` links to the same build:

- signoff-record-11: ``make signoff-run SIGNOFF_FLAGS=--record`` at
  b21e6a3 (the views of route-11 committed), 20 min 22 s beside a CI dry
  run. Verdict ``SIGNOFF PASS seymouria_dpd: 29 passed; not applicable:
  frozen, antenna, levels, faults, record``; lock 3 of 3 and rebuilt 8 of 8
  among them. It renewed ``runs/signoff.csv`` (a52bfb0): cell area 8,434.91
  um2, hold slack 0.00304 ns, power 131.629 mW, setup slack 0.026749 ns,
  synth cells 52,642 and wire length 638,747 um changed.
- signoff-release-11: ``make signoff-run SIGNOFF_FLAGS=--release`` at
  a52bfb0 (the record committed), 19 min 54 s. Verdict ``SIGNOFF PASS
  seymouria_dpd: 30 passed; not applicable: frozen, antenna, levels,
  faults``; lock 3 of 3, rebuilt 8 of 8 and record 16 of 16 among them.
  Release 1.2 is a52bfb0.

Figures of signoff-release-11: setup +26.7 ps at SS (func,
u_error.gain[4] to u_error.product_sum[38]), +160.1 at TT and +219.6 at FF;
output setup +50.9 ps at SS (u_core_reset_sync to drv_valid, the new
reset mask); hold +29.5, +17.1 and +12.0 ps at SS, TT and FF in func and
+12.1, +15.2 and +3.0 ps in shift; shift setup +1,375.6 ps at SS; clock pin
slew 36.5 ps at TT; port register skew 16.3 ps at SS (core_clk); worst slew
300.7 ps at SS (limit 320); size 48,626 cells against at most 75,000 (50,000
planned); power 131.6 mW; IR drop 1.68% (11.7 mV, VSS); DRC 0 violations
(126 of 630 windows drawn; 63,868 stock markers); wire length 638,747 um; die area 61,222 um2.
The timing figures rest on the typical-only fakeram model and are
estimates.
