Global-route estimate against routed extraction
===============================================

Route-3 repaired its global routes with margins (setup 25 ps, hold 15 ps)
and then lost 7.8 ps of setup and 14.8 ps of hold once the block was
detailed-routed and extracted. The two views of the same
netlist were compared to set the margins of the global-route repair and of the ECO.

Runs, all in a scratch folder with 4 threads:

- ``groute.odb`` of route-3, with ``flow/setup.tcl`` and the func SDC,
  estimated by ``estimate_parasitics -global_routing`` (the per-layer RC of
  the platform's ``setRC.tcl``), 1 min 1 s, 1.8 GB.
- ``droute.odb`` of route-3, extracted by ``extract_to_spef`` of
  ``flow/extract.tcl`` at the start of the first ECO try below, before any
  change, and the SPEF read with ``read_spef -corner`` for each corner in
  a timing session, 2 min 7 s, 1.9 GB.
- Both databases hold the same netlist (63,924 nets in each SPEF), so
  endpoints and nets can be paired. Per-endpoint slack came from
  ``report_checks -format end`` (2,000 paths a group). Per-net length came
  from ``report_wire_length -global_route`` and ``-detailed_route``.

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - check
     - global-route estimate (ps)
     - routed, extracted (ps)
     - change (ps)
   * - setup SS
     - -7.6 (TNS -77.1)
     - -15.4 (TNS -38.7)
     - -7.8
   * - setup FF
     - +164.7
     - +159.0
     - -5.7
   * - hold FF
     - +15.0
     - +0.2
     - -14.8
   * - hold SS
     - +34.2
     - +18.8
     - -15.4

Both figures match the route-3 records (-7.6 and +15.0 at global route,
-15.4 and +0.2 read by the func ECO session on the routed wires).

Endpoints
---------

The worst slack hides a wide spread per endpoint. Among the 3,567
endpoints listed at SS in both views, setup changed by +17.8 ps on
average (5th to 95th percentile +0.1 to +39.3 ps), so routing mostly
helps setup. The exceptions are long nets:

.. list-table::
   :header-rows: 1

   * - endpoint (setup, SS)
     - estimate (ps)
     - extracted (ps)
   * - ``u_packet.memory_word[0]``
     - +32.2
     - -15.4
   * - ``u_packet.memory_word[54]``
     - +28.5
     - -13.7
   * - ``u_packet.memory_word[35]``
     - +28.0
     - -9.6
   * - ``cfg_out_data[30]``
     - -7.6
     - +14.4

The 20 worst endpoints after extraction are 13 ``cfg_out_data`` and 7
``u_packet.memory_word`` registers. The ``cfg_out_data`` ones gained 19 to
22 ps, and the ``memory_word`` ones lost 16 to 48 ps. The worst path to
``memory_word[0]`` changes branch after routing, and its new branch
runs through ``net13769``: 184 um, mostly on M6, estimated at 32.7 fF
and extracted at 43.9 fF, with its driver's stage at 139 ps.

Hold moves the other way. The 20 worst endpoints at FF after extraction
lost 9.7 to 14.9 ps (12.1 ps on average), and most of them are fakeram
inputs (``wd_in``, ``addr_in``, ``ce_in``) or the registers in front of
them. On ``u_capture_ram0.macro_addr[7]`` the launch clock through the
capture clock gate arrives 12.1 ps earlier when extracted and the capture
clock 6.5 ps earlier, and the data net, a short one, drops from 6.8 to
3.9 fF. Short nets are overestimated by the global-route estimate (the
median net reads 0.59 of its estimate when extracted), which flatters hold
on every short path.

Layer RC
--------

The estimate takes each layer's RC from ``setRC.tcl``. For the extraction
each layer's resistance and capacitance per um were fitted by least squares
over the nets longer than 5 um (13,829 nets), against their routed length
per layer and via count. The same fit on the estimate's own SPEF returns the
``setRC.tcl`` resistances within 4% on M2 to M6 and the capacitances within
12%, which is the accuracy of the method.

.. list-table::
   :header-rows: 1

   * - layer
     - estimate R (ohm/um)
     - extracted R (ohm/um)
     - estimate C (fF/um)
     - extracted C (fF/um)
   * - M2
     - 46.2
     - 30.0
     - 0.185
     - 0.168
   * - M3
     - 36.3
     - 31.5
     - 0.154
     - 0.167
   * - M4
     - 20.3
     - 17.9
     - 0.189
     - 0.178
   * - M5
     - 19.3
     - 18.5
     - 0.172
     - 0.171
   * - M6
     - 11.9
     - 11.5
     - 0.176
     - 0.164
   * - M7
     - 12.5
     - 10.3
     - 0.147
     - 0.141

The via fit gives 17.5 ohm a via against 8.2 to 17.2 ohm in the rules.
Over all nets, the extraction reads 0.86 of the estimated capacitance and
0.83 of the estimated resistance. The layer values are close except M2
resistance, so the error lies mostly in the estimated lengths and pin
stubs of short nets, not in the per-layer RC.

Incremental ECO trial
---------------------

The ECO stage was run on route-3's ``droute.odb`` as the Makefile runs
it, func then shift, with 4 threads. It now routes only the nets it
changed, in the same session as the repair.

The first try of the incremental route failed much as the earlier trial
had. In the 0th iteration the router counted 2,052,577 violations, with
markers on nets that the ECO had not touched (the scan enable tree among
them). It printed ``Error2: bp.y() >= ep.y()`` for 111 zero-length
segments and about 81,000 lines of shape dumps, and stopped with signal
11. The cause was the extraction at the start of the session.
``extract_parasitics`` rewrites the wires of every net it reads and drops
the router's patches, the same loss that took six M2 shapes out of
route-2's GDS, and the router then read the damaged wires back as routed
nets. The input is now extracted in a session of its own
(``flow/spef.tcl``), and the ECO session reads only the SPEF. That was
the only change for the second try, whose repair made the same 134 cell
changes on the same 273 nets. Its 0th iteration ended with 1,440
violations. The repair also
takes the wires off every net whose pins changed while its cells stayed
(pin swaps, removed buffers, clones). None occurred in this trial.

.. list-table::
   :header-rows: 1

   * - item
     - func session
     - shift session
   * - wall time, peak memory
     - 23 min 1 s, 16.9 GB
     - 19 min 14 s, 14.6 GB
   * - cells added or resized
     - 8 resized, 69 slew buffers, 57 hold buffers
     - 68 hold buffers
   * - nets routed
     - 273 (126 new)
     - 135 (68 new)
   * - router markers after
     - 0 (5 iterations, 1,440 after the 0th)
     - 0 (4 iterations, 73 after the 0th)
   * - antenna check
     - 0 net and 0 pin violations
     - 0 net and 0 pin violations
   * - func setup SS, before / after (ps)
     - -15.4 / -12.9 (TNS -38.7 / -14.5)
     - -12.9 / -12.9
   * - func hold FF, before / after (ps)
     - +0.2 / +1.3
     - +1.3 / +8.1
   * - shift hold FF, before / after (ps)
     -
     - -13.9 / +3.0
   * - shift hold SS, before / after (ps)
     -
     - -1.1 / +23.4

The func figures after the shift session were read in a separate session,
on the final database with the func SDC and the shift session's SPEF.

All figures are the flow's own extraction, not the sign-off command's.
Of the 63,924 nets of the input, 63,751 kept exactly their routed length
and via count through the func session. The other 173 are the 147
changed nets and 26 neighbours that the router moved to clear its
markers. The shift session changed its 67 nets and no other. The
endpoints off the changed paths kept their slack (3,104 of 3,628 listed
at SS within 0.5 ps).

Read with the changed nets unrouted (the repair's own view), the func
session ended at setup +13.8 ps and hold +8.2 ps. The route of its 273
nets took that to -12.9 and +1.3 ps, a move of 26.7 and 6.9 ps. Route-3's
ECO, which routed the whole block again, moved setup by 84.1 ps (+16.2 to
-67.9 ps) and ended at hold -3.5 ps at sign-off.

The setup move sits on one group of paths. ``repair_design`` buffered 59
nets for slew, among them the long nets in front of
``u_packet.memory_word``, and ``repair_timing -setup`` then found no
endpoint under its 10 ps margin, since the new nets are timed without
wire (``EST-0027``). Routed, ``u_packet.memory_word[0]`` read -12.9 ps,
2.5 ps better than before the ECO.

Margins
-------

- Global-route repair, hold: 20 ps in place of 15. The worst hold endpoints
  lost up to 14.9 ps, so 15 ps left 0.2 ps at FF.
- Global-route repair, setup: keep 25 ps. The worst slack moved by 7.8 ps,
  and route-3 stopped at -7.6 ps with this margin anyway. The long-net
  outliers (up to 48 ps) are too few and too large for a margin, and are
  left to the ECO, which times the extracted wires.
- ECO: setup 30 ps and hold 12 ps, in place of the 10 and 8 ps of the
  trial. The ECO reads extracted parasitics and routes only the nets it
  changes, so the margins only cover those nets going from no wire to
  routed. In the trial they moved setup by 26.7 ps and hold by 6.9 ps.
  A second func round on the routed result would do the same without a
  wider margin, at the cost of another detailed route (about 20 minutes
  at 4 threads). Neither was run.

Not run: the estimate against extraction at the TT corner, a check of
these margins by a new global route or ECO, the sign-off command on the
ECO's database, fill and GDS after it, and the retry after DRT-1231, which
did not occur. The margins above are proposals from this one comparison.
The shift session ended with a Tcl error after its last report, because
``flow/eco.tcl`` was edited while it ran (a report line and a comment were
added). Its database, SPEF and reports had been written by then.
