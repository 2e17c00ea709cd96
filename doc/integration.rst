Integration notes
=================

seymouria-dpd is one flat hard block, ``seymouria_dpd``, with an L-shaped
outline. The monitor receiver sits in the notch (the lower-right quarter of
the bounding box), which the block leaves free of rows, cells, supply and
routing. This note lists what the chip around the block must provide.

Clocks and resets
-----------------

- core_clk comes from the chip PLL at 1.0625 GHz and enters on the top edge
  above the centre of the L.
- cap_clk is forwarded by the monitor receiver at 500 MHz, with no phase
  relation to core_clk. Both edges carry data. It enters on the notch's top
  side between lanes 1 and 2.
- scan_clk (100 MHz) is used only with ``test_mode`` high. ``test_mode``
  must be static in mission mode.
- core_rst_n and cap_rst_n are asynchronous, active low, and must each stay
  low for at least 16 core_clk cycles and 8 cap_clk cycles with both clocks
  running (16 ns at the nominal clocks).

Pattern buffer
--------------

The drive stream (``drv_*``, top edge) carries one frame of 1,024 beats per
iteration. The transmit DSP's pattern buffer must:

- restart its write index at 0 on every beat that has ``drv_first``, so a
  partial frame left by a core reset is dropped;
- start playing a newly received frame from sample 0 a fixed latency after
  it accepts the beat with ``drv_last``.

The settle count (register SETTLE) must cover that latency and the loop
delay, so that every capture starts at the same place in the frame.

Monitor receiver
----------------

Each of the four lanes (XI, XQ, YI, YQ) carries an 8-bit sample and a valid
on every cap_clk edge, the rising edge's sample first. Every valid must
stay high while the loopback runs. An edge with a valid low during a
capture aborts that capture, which is then repeated after a new drive pass.
The lane bits must be stable from 300 ps before to 300 ps after every
cap_clk edge at the block's pins.

Port budgets
------------

The budgets outside the block are given in the interface specification
(Port budgets). Every input is timed with a BUFx4_ASAP7_75t_R driver and
every output with a 10 fF load. The constraints for both modes are
``constraints/func.sdc`` and ``constraints/shift.sdc``, and their
exceptions are listed in ``doc/constraints.rst``.

Hand-off views
--------------

GDS, LEF, Liberty, netlist, SPEF and SDC come from the routed database.
The block has not been routed yet, so no views are handed off. The status
of every target is kept in the README.
