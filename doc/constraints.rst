Timing constraints
==================

seymouria-dpd is timed in two modes, each from its own SDC:
``constraints/func.sdc`` for functional operation and
``constraints/shift.sdc`` for scan shift. Times are in ps and loads in fF,
the units of the ASAP7 Liberty. Sign-off reads both files on the flat
layout with propagated clocks, at the slow and fast corners.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ps)
     - setup / hold uncertainty (ps)
     - mode
   * - core_clk
     - core_clk
     - 941
     - 28 / 8
     - func
   * - cap_clk
     - cap_clk
     - 2000, both edges used
     - 50 / 8
     - func
   * - scan_clk
     - scan_clk
     - 10000
     - 50 / 8
     - shift

In ``func``, test_mode and scan_en are held at 0, so the clock muxes pass
core_clk and cap_clk, the reset synchronizers are in use and every clock
gate follows its enable. In ``shift``, test_mode is held at 1, which puts
scan_clk at the root of both trees and lets the reset pins bypass their
synchronizers. scan_en stays free in ``shift``, so shift and capture paths
are both timed at scan_clk.

Both modes derate every cell and net delay by 5% early and late. The
fakeram macros have only a typical view, so their cell delays are derated
by 10% each way. Every input is driven by a BUFx4_ASAP7_75t_R and every
output carries 10 fF.

Port budgets
------------

A budget is the part of the cycle that is spent outside the block. The
drive, configuration and scan budgets count from the mean clock arrival at
the registers (``at_mean_arrival``), so that the clock insertion delay of
the block is not charged to the outside. Before the clock tree is built
they count from the ideal clock.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay min / max (ps)
     - output delay min / max (ps)
     - counted from
   * - func
     - cfg_in_data, cfg_in_valid, cfg_out_ready (in), cfg_in_ready, cfg_out_data, cfg_out_valid (out)
     - 0 / 470
     - 0 / 470
     - core_clk mean arrival
   * - func
     - drv_ready (in), drv_data, drv_valid, drv_first, drv_last (out)
     - 0 / 430
     - 0 / 430
     - core_clk mean arrival
   * - func
     - cap_laneL_data, cap_laneL_valid
     - 300 / 700 on each edge
     -
     - cap_clk pin
   * - func
     - scan_in (in), scan_out (out)
     - 0 / 283
     - 0 / 283
     - core_clk mean arrival
   * - shift
     - scan_in, scan_en (in), scan_out (out)
     - 0 / 3000
     - 0 / 3000
     - scan_clk mean arrival
   * - shift
     - every other port except test_mode, core_clk and cap_clk
     - 0 / 3000
     - 0 / 3000
     - scan_clk mean arrival

The capture lanes are DDR. Each bit is stable from 300 ps before to 300 ps
after every cap_clk edge at the pins, and edges are 1000 ps apart. The
sample taken at one edge can therefore change no earlier than 300 ps after
the previous edge and must be stable 300 ps before its own edge, which is
an input delay of 300 ps minimum and 700 ps maximum against each edge
(rise, and fall with ``-add_delay``). The delays count from the cap_clk
pin, not from the mean arrival, because the monitor receiver forwards the
clock with the data. A flop on one edge then sees the sample launched at
the other edge with 300 ps of setup window, and the sample launched at its
own edge with 300 ps of hold window. How these windows are split between
clock insertion and data delay at the capture flops is derived in the
design plan (Clocking).

The scan ports get 30% of the scan_clk period, 3000 ps, at the tester. In
shift mode the functional ports are plain tester pins on scan_clk
registers, and the reset pins reach the registers directly through the
bypass, so they take the same 3000 ps. The locked limits give no budget
for these ports in shift mode, nor for the scan ports in func, so the
sign-off configuration of the block must list them with ``input_pct`` and
``output_pct`` of [0, 30].

In func the scan ports carry nothing, but once the chains are stitched
scan_in reaches a chain head and scan_out a chain end. They are kept
timed at 30% of the core_clk period, rounded up to 283 ps. A chain head on
cap_clk then falls under the crossing bound below.

Exceptions
----------

Every exception has its reason written beside it in the SDC. None removes a
path between clocks without a bound, and no clock groups are used.

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - func
     - test_mode = 0, scan_en = 0
     - selects functional clocks, the reset synchronizers and the functional input of every scan flop
   * - func
     - scan_clk = 0
     - scan_clk runs only in scan shift, and it stops at the clock muxes
   * - shift
     - test_mode = 1
     - selects scan_clk on both trees and the reset bypass
   * - shift
     - core_clk = 0, cap_clk = 0
     - both stop at the clock muxes in this mode
   * - func
     - core_rst_n, cap_rst_n: ``set_max_delay 900 -ignore_clock_latency`` and ``set_false_path -hold``
     - asynchronous pins that reach only the first stages of their reset synchronizers
   * - func
     - cap_clk to core_clk and core_clk to cap_clk: ``set_max_delay 900 -ignore_clock_latency`` and ``set_false_path -hold``
     - asynchronous clocks, every crossing synchronized or qualified

The reset pins carry a zero input delay on their own clock only to give
the timer a clocked start point, so that no endpoint is reported as
unconstrained. The bound replaces the setup check, so the zero is no
budget.

Between core_clk and cap_clk every path enters a two-stage synchronizer
(FIFO Gray pointers, the capture start level, the lane valids and the reset
copies), or is a FIFO entry that is read only after its write pointer has
passed a synchronizer. Once the chains are stitched, a scan hop between the
domains crosses as well, and it shifts only at scan_clk. The bound of
900 ps keeps the bits of a Gray pointer within one core_clk period of each
other, and it keeps every FIFO entry settled before the reader can see its
pointer, which takes at least two core_clk cycles (1882 ps). It also stays
within the 0.9 ns that the specification allows for any ``set_max_delay``.

The bound is set between the two clocks, not on the synchronizer first
stages by name. The FIFO entries and the scan hops need the same bound, and
the constraint does not depend on how synthesis names its flops. Whether
each crossing really passes a synchronizer is judged by the crossing check
of sign-off, not by timing.

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` holds a placed database and the flow's Tcl
settings to the floorplan and scan targets. It runs inside OpenROAD::

    openroad -python -exit scripts/check_floorplan.py DATABASE flow/setup.tcl flow/floorplan.tcl flow/scan_stitch.tcl

It prints each item with PASS or FAIL and exits with 1 on any failure and
with 2 when it cannot read its inputs.

.. list-table::
   :header-rows: 1

   * - item
     - passes when
   * - outline
     - the die is an L in a 2:1 box without its lower-right quarter
   * - utilization
     - cells (taps, end caps, fillers and decaps aside) and macros over the L core area lie between 50% and 58%
   * - utilization setting
     - ``target_util`` is 0.53
   * - notch
     - no row, placed cell, pin, supply shape, route guide or wire reaches into the lower-right quarter
   * - pin edges
     - configuration, core reset and test pins lie on the left edge, drive pins and core_clk on the top edge, capture lanes, cap_clk and cap_rst_n on the top side of the notch
   * - capture lanes
     - each lane's nine pins are adjacent along the notch, with cap_clk and cap_rst_n between lanes 1 and 2
   * - macros
     - every macro is placed in R0 or MY, with one side within 0.01 um of a core edge
   * - scan flops
     - every flop is a scan flop
   * - chain setting
     - the flow's chain count is 16
   * - chains
     - once stitched, 16 chains from scan_in to scan_out cover every flop, through buffers, inverters and lockup latches
   * - routing setting
     - ``set_routing_layers -signal`` is M2-M7
   * - routing layers
     - the database range is M2 to M7 and no signal guide or wire lies above M7

The start is 53% by construction of the outline. The outline grows in steps
of 2.16 um in height, which moves utilization by a little over one point, so
the floorplan lands just under 53%, and the lower bound of 50% also allows
for flops that are not yet swapped for their scan twins. Repair during
placement adds buffers and upsizes cells, so the upper bound sits 5 points
above the start.

``tests/floorplan_bad_case.py`` writes a copy of a good database with the
target macro moved into the notch. The check must fail on that copy with a
``FAIL notch`` line::

    openroad -python -exit tests/floorplan_bad_case.py DATABASE BAD_DATABASE
