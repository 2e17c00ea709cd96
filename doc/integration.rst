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
- ``scan_out[0..15]`` are driven by the last flop of each chain at all
  times, so in mission mode they toggle with that flop (some chains end on
  cap_clk FIFO words). They are read only by the tester with ``test_mode``
  high and must not feed mission logic. ``scan_en`` must be low in mission
  mode.
- In test mode the reset pins bypass their synchronizers, so the tester
  holds them steady through shift and capture.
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

``make views`` writes them from the final database into ``build/views/``:
the abstract LEF, the netlist, SPEF from the kit's extraction rules, the
constraints of both modes as the timer reads them, and a Liberty timing
model at SS and at FF, each written in a session with only its own corner
loaded. The Liberty models include the SDC's port driver (BUFx4) in each
arc from an input. ``make gds`` streams the GDS; the fakeram macros stand in
it as their LEF views, since the kit ships no layout for them. The status of
every target, and the run that gave it, is kept in the README.
