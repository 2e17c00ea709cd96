Power grid
==========

seymouria-dpd has one supply, VDD and VSS, fed from the chip grid over M8
and M9 straps that are the block's supply pins. The grid below them carries
the current down to the M1 and M2 rails of the rows and to the M4 supply
pins of the 20 fakeram macros. The requirement is a static drop of at most
3% per rail, which is 21 mV at the typical corner (0.70 V) where the drop is
analysed.

Grid
----

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (every row edge)
     - follow-pin rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the rows, stacked vias to the rails
   * - M5, macro grid
     - vertical
     - 0.12
     - 2.7
     - straps over each macro, vias to its M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - straps and block pins
   * - M9
     - vertical
     - 1.6
     - 21.6
     - straps and block pins

Every grid is cut at the core polygon, so no supply shape enters the
notch. The macro grid has its own M5 straps because the core straps would
leave the 8.36 um twiddle macro with one net only at some offsets. Vias
between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
0.114 um, because the default via arrays there break the kit's cut spacing.

Current
-------

The macros draw 2.5 mW per 256x64, 4 mW per 256x128 and 1.5 mW per 256x32,
53.5 mW in all, at up to 3.6 W/mm2 of macro area. For the cells the estimate took the
placed netlist at the typical corner with every clock gate open and 10% of
the clock on every other net. That gave 20 mW (flops 11.7 mW, logic
6.4 mW, clock nets 2.2 mW), about 2.6 W/mm2 of cell area. The same settings
on the first placement, a larger netlist, gave 105 mW for the flops alone,
and the difference has not been traced. The grid is therefore sized for
5 W/mm2 everywhere, which covers the macros and the densest cells with
margin. At 0.70 V this is a current density of J = 7.1 uA per 1000 um2.

Drop
----

Each level is taken as a set of parallel straps of the same net at pitch
``p``, fed at the crossings of the level above, a distance ``s`` apart,
and loaded evenly over the area ``p s`` that it serves. With ``r`` the
resistance of one strap per um, the largest drop on the level lies midway
between two feeds::

    dV = J p r s^2 / 8

The resistance per um follows from the platform's RC figures for each
layer at its minimum width (M1 1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40,
M8 0.34 and M9 0.36 ohm per square). The rails are M1 and M2 in parallel,
28 ohm/um. Each rail reaches M5 through a stack of one cut on each of V2,
V3 and V4, 46 ohm in all, which carries the current of one rail over one M5
pitch. Every M9 strap is a block pin, so M9 adds no drop of its own.

.. list-table::
   :header-rows: 1

   * - level
     - p (um)
     - s (um)
     - drop at 5 W/mm2 (mV)
   * - rails, M1 and M2
     - 0.54
     - 5.4
     - 0.4
   * - via stack, M2 to M5
     -
     -
     - 1.0
   * - M5
     - 5.4
     - 10.8
     - 2.2
   * - M6
     - 10.8
     - 10.8
     - 1.5
   * - M7
     - 10.8
     - 21.6
     - 3.3
   * - M8
     - 21.6
     - 21.6
     - 1.9
   * - total
     -
     -
     - 10.2 (1.5%)

The levels peak at different places, so the sum is an upper bound. The
other half of the budget is left for the vias above M5, the short rail
pieces beside macros and the drop that the chip grid adds above the block.
The platform's own grid, with M5 and M6 at 10.8 um and M7 at 21.6 um, comes
to 22 mV on the same figures, which is over the limit.

The straps take these shares of the routing tracks: M5 7%, M6 7% and M7
12%. M8 and M9 carry no signals.

Analysis
--------

The placed design was analysed with OpenROAD's PSM at the typical corner
(``make ir``), with the cell powers above and the macro powers of the
requirements, 71 mW in all, fed over every M8 and M9 pin.

.. list-table::
   :header-rows: 1

   * - rail
     - 99.9th percentile of the cell pins
     - same, more than 20 um from the core_clk mux
     - worst pin
   * - VDD
     - 12.7 mV (1.8%)
     - 6.5 mV (0.9%)
     - 61 mV, at the core_clk mux
   * - VSS
     - 12.8 mV (1.8%)
     - 6.2 mV (0.9%)
     - 67 mV, at the core_clk mux

Before the clock tree is built, each clock net is a single net on the
output of its clock mux or clock gate, so the switching power of up to
3,573 clock pins lands on one cell. Those cells show the worst drops of the
block, the core_clk mux first and the correlator's clock gate next (40 mV).
Elsewhere the drop stays within the model's 10 mV. The figures are
estimates, because the fakeram power is an allowance and the activity is
assumed. The drop is measured again after the clock tree is built and
judged at sign-off with the workload's own activity.

Sign-off analysis
-----------------

The sign-off command's ir check runs the workload on the final netlist with
extracted parasitics, takes the power of each instance at the typical
corner, and solves the static drop with the grid fed over the block's M9
pins (the chip's bump pattern is not known here, so no feed points are
given, and the figure is the block's own drop).

.. list-table::
   :header-rows: 1

   * - run
     - power
     - worst static drop
   * - signoff-route1
     - 131.3 mW (macros 113.3 mW, clock 8.4 mW, leakage 2.7 mW)
     - 1.68% (11.8 mV)
   * - signoff-route2
     - 131.1 mW (clock 8.2 mW, leakage 2.7 mW)
     - 1.70% (11.9 mV)
   * - signoff-route3 (final layout)
     - 131.3 mW (clock 8.3 mW, leakage 2.7 mW)
     - 1.70% (11.9 mV)

All are within the 3% limit. The fakeram power is the allowance that the
specification gives, so power and drop near the macros are estimates.
