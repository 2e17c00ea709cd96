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
