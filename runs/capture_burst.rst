Burst sweep of the capture unit
===============================

The interface specification (Capture lanes) gives the size of a burst of a
faster cap_clk that the lane FIFOs absorb. This record gives the runs that
the figure comes from. All of them were made with the scripts of commit
5608ad3 (``make capture-burst`` and ``make crossing-delays`` give the same
commands).

What was run
------------

- **capture-burst-1**: ``scripts/capture_burst.py`` on the RTL of
  ``dpd_capture`` with its four lane FIFOs (Icarus Verilog 13.0), AVG_LOG2 2,
  core_clk at 1.0625 GHz, cap_clk at 500 MHz, one burst that begins at the
  first rising edge after pair 1,600 was pushed. Burst clocks of 625 MHz,
  800 MHz, 1 GHz, 1.25 GHz, 1.5 GHz and 2 GHz, the sizes that bring about 3
  to 5.5 pairs more than the core side drains, and 96 start phases of
  cap_clk spread evenly over one core_clk period: 4,992 runs. Table:
  runs/capture_burst_rtl.rst.
- **capture-burst-2**: the same with every pointer synchronizer's input
  delayed (``--write-ns 0.25 --read-ns 0.13``), for the delays of the
  routed layout below: 4,992 runs. Table: runs/capture_burst_delays.rst.
- **capture-burst-3**: the same as capture-burst-1 at AVG_LOG2 3, with the
  burst after pair 3,000 and 48 phases: 2,496 runs. Table:
  runs/capture_burst_avg3.rst.
- **capture-burst-bad**: the bad input (``--bad``, a valid gap at pair 800
  in every run, 2 phases): all 104 runs ended ``error`` and the script
  ended ``FAIL 104 problems``, exit 1.
- **crossing-delays-11**: ``scripts/crossing_delays.tcl`` on route-11 (the
  final database and the sign-off extraction of release 1.2), one session
  each at SS and FF. With the extraction missing (``SPEF=/nonexistent``) it
  ended ``ERROR ss cannot read the design``, exit 1.

The phase of a run is the only free parameter: at 500 MHz and 1.0625 GHz
the two clocks repeat every 16 ns, so the state of the FIFOs when a burst
begins is set by the phase of cap_clk against core_clk, which the grid
covers in steps of 9.8 ps (capture-burst-1 and -2) and 19.6 ps
(capture-burst-3).

Results
-------

.. list-table:: Largest burst absorbed at every phase, and the first that overflowed at some phase
   :header-rows: 1

   * - burst clock
     - capture-burst-1 (RTL)
     - capture-burst-2 (route-11 delays at SS)
     - capture-burst-3 (RTL, AVG_LOG2 3)
   * - 625 MHz
     - 30 pairs (4.50) / 31 (4.65): 34 of 96
     - 28 (4.20) / 29 (4.35): 1 of 96
     - 30 (4.50) / 31 (4.65): 18 of 48
   * - 800 MHz
     - 13 (4.37) / 14 (4.70): 51 of 96
     - 12 (4.03) / 13 (4.37): 1 of 96
     - 13 (4.37) / 14 (4.70): 26 of 48
   * - 1 GHz
     - 9 (4.22) / 10 (4.69): 48 of 96
     - 9 (4.22) / 10 (4.69): 75 of 96
     - 9 (4.22) / 10 (4.69): 24 of 48
   * - 1.25 GHz
     - 7 (4.03) / 8 (4.60): 20 of 96
     - 7 (4.03) / 8 (4.60): 55 of 96
     - 7 (4.03) / 8 (4.60): 10 of 48
   * - 1.5 GHz
     - 6 (3.88) / 7 (4.52): 4 of 96
     - 6 (3.88) / 7 (4.52): 31 of 96
     - 6 (3.88) / 7 (4.52): 2 of 48
   * - 2 GHz
     - 6 (4.41) / 7 (5.14): 96 of 96
     - 5 (3.67) / 6 (4.41): 9 of 96
     - 6 (4.41) / 7 (5.14): 48 of 48

Each cell gives the largest size that every phase absorbed, with its excess
in brackets, and the next size, which overflowed at the phases counted. In
all three sweeps every size above it overflowed at some phase, and every run
ended absorbed or overflow (no ``error``).

- On the RTL (capture-burst-1 and -3) every burst that brought at most
  4.50 pairs more than the core side drains was absorbed at every phase,
  and the smallest excess that overflowed was 4.52 (7 pairs at 1.5 GHz).
  AVG_LOG2 does not change the figures.
- With route-11's crossing delays (capture-burst-2) the largest excess
  absorbed at every phase below every overflow is 4.22, and the smallest
  that overflowed is 4.35 (29 pairs at 625 MHz, one phase of 96).
- So the specification gives at most 4 pairs: below every overflow seen,
  on the RTL and with route-11's delays at SS.
- At 500 MHz, before a burst, lane 0's write side counted at most 3 of the
  8 entries as taken, in the RTL and with the delays (a run without a
  burst at 21 phases, outside the tables, with the bench before its
  bad-input plusarg was added). For the sizes absorbed at every phase it
  counted at most 7; 8 is full, and a push that finds it overflows.

Crossing delays of route-11 (crossing-delays-11)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - write pointer into core_clk, largest
     - read pointer into cap_clk, largest
     - round trip, largest lane
   * - SS
     - 230.70 ps (lane 3, bit 3)
     - 116.84 ps (lane 2, bit 0)
     - 345.43 ps (lane 1)
   * - FF
     - 112.32 ps (lane 3, bit 3)
     - 59.62 ps (lane 2, bit 0)
     - 171.26 ps (lane 1)

A delay is the path delay of the max-delay check on a synchronizer's input:
from the pointer flop's clock pin, its clock-to-output included. The round
trip of a lane is the largest write delay plus the largest read delay, each
taken against the synchronizer's own clock pin, so the clock latencies
cancel in it except for the skew within each clock between pointer flops
and synchronizer flops. Only that sum matters to the sweep: moving delay
from one direction to the other is the same as moving the phase of cap_clk,
which the grid covers. capture-burst-2 delays the inputs by 250 and 130 ps,
380 ps in all, 34.6 ps more than the SS round trip; the margin stands for
a synchronizer flop that resolves a change near its edge one cycle late.

What was not run
----------------

- The sweep runs on the capture unit, not on the whole block, and on the
  RTL, not on the gate-level netlist; the crossing delays enter only as the
  fixed input delays of capture-burst-2.
- One burst per capture, beginning after 500 MHz had run long enough to
  settle; bursts back to back, or bursts at other slow rates, were not run.
- The delay constraint on the crossings allows up to 900 ps; a layout with
  a round trip above 380 ps was not swept in full. A trial at 450 and
  300 ps (750 ps in all, 48 phases, with the bench before its final edits;
  its table is not committed) absorbed every excess up to 4.05 at every
  phase and overflowed first at 4.20.
