Verification plan
=================

The bit-exact Python model (``model/``) implements every formula of the
design plan. It writes the bench vectors in ``tests/cases/`` and has its own
pytest tests. The self-checking testbench (``tb/``) drives the block from
its ports only, plays the pattern buffer and the monitor receiver, and
compares what it reads back by packets with the model's vectors.

Loopback model
--------------

The bench and the model use the same loopback. The pattern buffer stores the
drive frame, restarting at index 0 on ``drv_first``, and starts playing the
stored frame from sample 0 a fixed latency after it accepts ``drv_last``.
The line runs at one sample per cap_clk edge and repeats the frame. The
monitor receiver returns, on every edge, for each tributary ``t``::

    v = d_t[(j - D) mod 1024] >>> 8
    x = sat8(v - ((v * v * v) >>> 16))

where ``j`` is the playback index, ``D`` is the loop delay in samples and
``sat8`` clamps to [-128, 127]. With every valid high the capture of ``AVG``
frames sums ``AVG`` equal copies, so the aligned capture sum is
``AVG * x`` and does not depend on where in the frame the capture started.

Vector files
------------

Each case is a folder of text files, one hexadecimal word per line, written
by ``model/make_cases.py`` (generated files, not edited by hand).

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - content
   * - ``params.txt``
     - a few
     - ``NAME value`` for every register the case sets, and the loop delay
   * - ``target.hex``
     - 512
     - target time pairs, as written to memory space 3
   * - ``drive0.hex``
     - 1,024
     - initial drive frame, as written to space 0
   * - ``coef.hex``
     - 2,048
     - coefficients ``pol * 1024 + bin`` in natural bin order, as written to space 4
   * - ``twiddle.hex``
     - 256
     - quarter-wave table, as written to space 5
   * - ``aligned1.hex``
     - 1,024
     - aligned capture sums of iteration 1, ``{YQ, YI, XQ, XI}`` 16 bits each
   * - ``driveN.hex``
     - 1,024
     - drive frame after iteration N

Bench runs
----------

The bench has at most twelve runs, under 40 s together, each with a
watchdog. The runs and the review cases that they cover are listed in the
design review table.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload``
     - acquire with the loop delay outside the first window, three
       iterations checked bit-exactly against the model, CORR against the
       bench's own reference, and ``FIGURE iteration_cycles``
   * - ``+test=packets``
     - every opcode and status, BUSY while running, read-back of every
       memory space, coefficients in natural bin order and target in time
       order
   * - ``+test=resets`` (three seeds)
     - each reset alone in mid-traffic and both together, at the minimum
       length, swept across the capture start, and a request in the first
       cycle after each reset; four core reset entries with a response and
       a drive beat held and a request presented in the cycle before the
       third edge after the pin falls
   * - ``+test=backpressure`` (two seeds)
     - random drv_ready including at drv_last, a blocked read response
   * - ``+test=lanes`` (two seeds)
     - random capture start phases, valid gap, lane mismatch, a lane held
       low, bursts of a fast cap_clk, a FIFO overrun, the retry limit
   * - ``+test=peaks`` (two seeds)
     - the edge, outside and noise cases, a weak peak with tracking on
   * - ``+test=fullscale``
     - half-scale error of equal I and Q, saturation at both rails, STOP
       in acquire, correlation and error

Known weaknesses
----------------

The sign-off mutant check passes its bars (29 of 30, and 17 of 20 in
control logic, in the sign-off run of route-11). These survivors were read
against the RTL and are not visible at the ports:

- A clock gate enable stuck at 1 (error and transform units) changes only
  power, because an idle unit keeps its outputs at zero.
- ``capm_we`` reset to 1 in the capture unit does nothing while ``capm_ce``
  is 0.
- The correlator's ``carry_valid`` without its reset is cleared in the
  first cycle of the next pass, long before it is read.

The handshake ports are judged low at every edge from the third after
core_rst_n falls until the synchronized reset ends. That check and the reset
entry case run only with test_mode low, and only with pin changes between
edges. The ports are sampled at the falling edge, so a change between the
falling and the rising edge would not be seen.

The bench's lanes run brings bursts of 3 pairs more than the core side
drains, below the interface specification's figure of 4 (Capture lanes). The
figure itself comes from the burst sweep (``scripts/capture_burst.py``,
runs/capture_burst.rst), which runs on the capture unit with its FIFOs, not
on the whole block, and with the pointer synchronizers either as in the RTL
or with fixed input delays, not with the gate-level netlist.

The four-state reset check (``scripts/reset_xcheck.py``) does not catch a
missing reset of the sequencer's state register, because Icarus takes the
``default`` branch of a case on an unknown state and so recovers in
simulation. The gate-level runs of the sign-off command (the bench on the
synthesized and the final netlist, from three random starts and from all
ones) are the check for that register. They passed, 24 of 24 items, in the
sign-off runs signoff-learn and signoff-route1 (runs/signoff_runs.rst).

Scan
----

``scripts/scan_shift.py`` simulates the final netlist in Icarus, with cell
models that Yosys writes from the kit's Liberty: test mode and scan enable
high, a random bit stream on each of the 16 scan inputs for as many cycles
as the longest chain needs plus 32. Every scan output must give its input
stream back after its chain's length, with the chain's inversions, and in
each of the last 32 cycles every flop must hold the bit that the stitch
stage's chain file puts there. A scan flop on no chain fails it too.
``tests/faults/scan_shift_bad.py`` swaps two flops' scan inputs, ties one to
0 and misorders the chain file, and each must fail. ``make signoff`` runs
both on the final netlist. The shift mode's timing (scan_clk at 100 MHz
through both clock muxes, scan enable free) is part of the sign-off run.
