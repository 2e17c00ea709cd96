Timing model: clock-to-output (model-5c)
========================================

Run model-5c: flow/views.tcl and scripts/check_timing_model.tcl of
95efa6a on route-5c's final database, SPEF, netlist and model constraints
(the build of signoff-route5c), both corners, 8 threads on cores 8 to 14.
The late and early libraries that it wrote are the ones committed under
``handoff/`` at 95efa6a; f801441 commits the same arcs and values with each
pin's timing groups sorted (design review L-16), as the views stage of a
build now writes them.

Before
------

The timing-model check of route-5c's ``make signoff`` (views of e453fe8)::

    PASS SS setup: 318 items, worst difference 0.00 ps
    PASS SS hold: 302 items, worst difference -0.00 ps
    FAIL SS clock-to-output (late): 298 items, worst difference 49.76 ps: cfg_out_data[32] rise core_clk^ only in the model, scan_out[10] fall core_clk^ flat 51.3 model 82.5 ps, ...
    FAIL SS clock-to-output (early): 296 items, worst difference 161.21 ps: drv_first fall core_clk^ flat 458.7 model 542.8 ps, ...
    PASS SS clock insertion: 8 items, worst difference 0.00 ps
    FAIL FF clock-to-output (late): 298 items, worst difference 51.22 ps: scan_out[10] fall core_clk^ flat 227.4 model 262.1 ps, ...
    FAIL FF clock-to-output (early): 296 items, worst difference 102.28 ps: drv_first fall core_clk^ flat 285.7 model 325.0 ps, ...

What was read
-------------

Flat paths at SS with the model constraints (func without the port driver,
no derates), from ``report_checks`` on route-5c:

- cfg_out_data[13]: the earliest path starts at
  u_packet.response_header[13] and passes an inverter, the AO21 select and
  two buffers (arrival 509.5 ps); the latest starts at u_packet.send_beat
  (fanout 19), whose select passes a BUFx6f and a NOR2 into the same AO21
  (655.8 ps). Two registers meet at the output select, 146 ps apart.
- drv_first: earliest from u_drive.entry_first[0] (466.7 ps), latest from
  u_drive.read_pointer through the same OAI21 (574.3 ps).
- scan_out[10]: one path, but scan_out_buffer_10 (BUFx4) drives 41.2 fF of
  wire to the pin: 154.5 ps of wire delay and 501.6 ps of slew at the pin.

Causes
------

1. write_timing_model gives each output one clock-to-output arc an edge,
   from the latest arrival, so every output behind a select of two
   registers carries its late delay for hold too.
2. Its table adds the output load through the output driver's table at the
   lumped capacitance, without the wire: scan_out reads 20 to 51 ps early
   in the model, and its slew at the pin 161 ps instead of 688 ps
   (scan_out[7], SS).
3. OpenSTA merges timing groups with the same pins, type and condition
   (seen on a two-arc test cell: one arc was kept), so one library cannot
   hold a second, earlier arc of the same kind. OpenSTA reads a late and an
   early library of one cell with ``read_liberty -max`` and ``-min``.
4. The check asked for eight paths an output and took them by launching
   clock, so an output whose latest paths all fell missed its rising
   arrival: cfg_out_data[32] rise stood "only in the model".

Two traits of OpenSTA met while building the fix:

- In the session that has run write_timing_model, flat arrivals read the
  outputs without their load (scan_out[10] at 538.7 ps instead of
  584.7 ps): the tool sets the port loads aside while it writes, and the
  reduced parasitics of a net keep the load that they were made with.
  Flat and model arrivals are therefore taken in sessions of their own.
- The bounds between cap_clk and core_clk ignore clock latency, so the
  arrival of scan_out[7] from cap_clk counted without the cap_clk tree
  (335.4 ps against 446.8 ps with it); without any bound it falls on the
  edges where the two periods meet (about 622 ns). The arrival sessions
  replace them by bounds that keep the latency, and by a lower bound in
  place of the false hold path, so that scan_out[7] gets an early arrival.

Fix (95efa6a)
-------------

flow/views.tcl writes the model as before, then times the flat block and
the written model (in a wrapper with the block's ports) in sessions of
their own, each launching edge and output transition asked for on its
own. flow/lib_arcs.py moves every clock-to-output table by the difference
at the constraints' output load (10 fF): the late library
(``seymouria_dpd_<corner>.lib``) by the latest arrival and pin slew, an
early library (``seymouria_dpd_<corner>_early.lib``) by the earliest. All
other lines of the two libraries are equal.

Moved on route-5c (lib_arcs lines of model-5c):

.. list-table::
   :header-rows: 1

   * - corner
     - tables moved, late / early
     - largest late move
     - largest early move
   * - SS
     - 298 / 298
     - +49.8 ps, scan_out[7] fall from cap_clk
     - -161.2 ps, drv_data[41] fall
   * - FF
     - 298 / 298
     - +51.2 ps, scan_out[7] fall from cap_clk
     - -102.3 ps, drv_data[41] rise

The check now reads the pair as ``-max`` and ``-min``, asks for each
launching edge and output transition on its own, requires the two
libraries to be equal outside the clock-to-output values, and allows 2 ps
on every item.

After
-----

model-5c, scripts/check_timing_model.tcl::

    PASS SS late and early libraries equal outside the clock-to-output tables
    PASS FF late and early libraries equal outside the clock-to-output tables
    PASS SS setup: 318 items, worst difference 0.00 ps
    PASS SS hold: 302 items, worst difference -0.00 ps
    PASS SS clock-to-output (late): 298 items, worst difference 0.00 ps
    PASS SS clock-to-output (early): 296 items, worst difference 0.00 ps
    PASS SS clock insertion: 8 items, worst difference 0.00 ps
    PASS SS capture lanes: 36 lane ports, setup and hold at both cap_clk edges
    PASS FF ... (the same items, worst differences 0.00 ps)

tests/faults/timing_model_bad.sh on the same views (SS)::

    BAD CASE hold_shifted: failed as expected
    FAIL SS late and early libraries equal outside the clock-to-output tables: differ at line 1158 (pin cap_lane1_data[3], hold_falling)
    BAD CASE hold_shifted_early: failed as expected
    FAIL SS hold: 302 items, worst difference -20.00 ps: cap_lane1_data[3] rise cap_clkv flat 248.1 model 228.1 ps
    BAD CASE setup_removed: failed as expected
    BAD CASE early_shifted: failed as expected
    FAIL SS clock-to-output (early): 296 items, worst difference 30.00 ps: drv_first fall core_clk^ flat 458.7 model 488.7 ps

The first case (20 ps on a hold table of the late library) passed the
check on its first run with the pair, since the pair takes hold arcs from
the early library; the equality of the two libraries outside the
clock-to-output values was added for it.

Limits
------

- The clock-to-output tables are matched at 10 fF, the output load of the
  constraints. Away from it, a table follows the output driver's own
  table, without the wire to the pin. Run model-5c-load timed the same
  views with the output load of the model constraints set to 2 fF and to
  30 fF on both sides (scripts/check_timing_model.tcl on edited copies):

  .. list-table::
     :header-rows: 1

     * - output load
       - worst difference, outputs other than scan_out (SS / FF)
       - worst difference, scan_out (SS / FF)
     * - 2 fF
       - 6.4 / 9.0 ps (drv_last fall)
       - 39.8 / 40.9 ps, the model later (scan_out[7] fall)
     * - 30 fF
       - 15.1 / 22.5 ps (drv_last fall)
       - 98.4 / 101.6 ps, the model earlier (scan_out[7] fall)

  The long wires to the scan_out pins make their delay grow with the load
  faster than the driver's table does.
- The scan_out pins are driven over long wires: at SS and the 10 fF load,
  14 output transitions of the block have more than 300 ps of slew at the
  pin, all on scan_out, up to 688 ps on scan_out[7] (643 ps at FF); the
  worst other output is cfg_out_data[12] at 199.6 ps (flat arrivals of
  model-5c). The models now carry
  these slews. The sign-off command judges slew at cell pins, not at the
  block's ports.
- A tool that reads only the late library takes the late clock-to-output
  for hold too, which is the fault that this fix removes. The integration
  notes say how to read the pair.

Route-10 (release 1.1)
----------------------

``make check-views`` on route-10 (the views stage of ``make signoff`` at
82e2fdc) passed every item within 0.00 ps at SS and FF, and its port slew
check read scan_out at 48.8 ps at most (scan_out[6] rise) against 184.7 ps
for the worst functional output (cfg_out_valid rise), both at SS and 10
fF. The load study of run model-5c-load is now scripted as ``make
model-load`` (``LOAD`` in ``scripts/check_timing_model.tcl``, which sets
that load on every output on both sides and prints the differences as
NOTE lines). On route-10, worst clock-to-output difference, model less
flat:

.. list-table::
   :header-rows: 1

   * - output load
     - outputs other than scan_out (SS / FF)
     - scan_out (SS / FF)
   * - 2 fF
     - 7.01 / 9.13 ps
     - -0.48 / -0.49 ps
   * - 30 fF
     - 15.10 / -22.20 ps
     - -1.10 / 1.17 ps

Setup, hold and insertion agree within 0.00 ps at both loads. The scan_out
figures fell from 40.9 and 101.6 ps (model-5c-load) since each scan_out is
now driven by a buffer at its pin. With an empty views folder the study
fails on its first missing input (``FAIL input: ... does not exist``).
