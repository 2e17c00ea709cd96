Floorplan implementation
========================

seymouria-dpd is placed flat in an L-shaped die whose bounding box is twice
as wide as it is tall, with the lower-right quarter left to the monitor
receiver. The arrangement of units, macros and pins is the one in the
design plan (section Floorplan). This note gives the figures that the
floorplan script derives from it and from the synthesized netlist, and the
reasons for the few choices that the plan leaves open. Every object is
found by query (macros by master and instance name, ports by name), so the
script holds no coordinates of its own.

Outline
-------

The die polygon has the corners (0, 0), (W/2, 0), (W/2, H/2), (W, H/2),
(W, H) and (0, H), with W = 2H. OpenROAD takes the polygon as it is and
generates rows only inside the core polygon, so the notch never holds a
row.

- The core is 2.16 um inside the outer edges and 1.08 um inside the two
  notch edges.
- H moves in steps of 2.16 um, the least common multiple of the row height
  (0.27 um) and the M4 pitch (0.048 um). Rows, the notch edge and the core
  edges then fall on the row grid, and a macro flush with the top or the
  bottom core edge has its M4 pins on tracks.
- The 84 um fakeram_256x128 must fit between the top core edge and the
  notch core edge, so H/2 >= 84 + 2.16 + 1.08, or H >= 174.48 um.

The L core area is

.. code-block:: text

   A = (W - 4.32) (H - 4.32) - (W/2 - 1.08) (H/2 - 1.08)      (um2)

and the starting utilization is (cell area + macro area) / A, with every
flop counted at the size of its scan twin because the scan stage swaps
them before placement. The script takes the step of H whose utilization
lies nearest 53%. With the synthesis at CORR_LAGS = 8:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area, flops at scan size
     - 7,515 um2
   * - macro area
     - 15,800 um2
   * - outline W x H
     - 349.92 x 174.96 um, the least H that holds the 256x128 macros
   * - L core area
     - 43,950 um2
   * - starting utilization
     - 53.0% (the next step, H = 177.12 um, gives 51.7%)

Macros
------

Every fakeram has its signal pins on the left edge (M4), so R0 faces them
west and MY east. Macros whose pins face each other share one channel, and
macros stand back to back where their pins face away. Each macro is flush
with at least one core edge.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - place
     - orientation
   * - drive frame
     - 4 x 256x64
     - top edge of the top-left quarter from the left core edge, two pairs
     - MY, R0, MY, R0
   * - coefficients
     - 2 x 256x128
     - top edge, back to back, 24 um left of the notch side
     - R0 (pins toward the drive area), MY (pins toward the corridor)
   * - target frame
     - 1 x 256x128
     - flush with the top and right core edges
     - R0
   * - capture accumulator
     - 4 x 256x64
     - top edge, two pairs ending 12 um left of the target
     - MY, R0, MY, R0
   * - error store
     - 8 x 256x64
     - bottom edge of the lower-left quarter, four pairs from edge to edge
     - MY, R0 per pair
   * - twiddles
     - 1 x 256x32
     - on top of error macro 7, flush with the notch side
     - R0

Channel widths follow from what must sit beside the pins of two 256x64
macros that share a channel:

- 2 x 138 wrapper flops (registered inputs and read data) at 0.3645 um2,
  about 100 um2,
- five hold buffers (BUFx2, 0.0729 um2) on each of 2 x 74 inputs, about
  54 um2.

A 10 um channel keeps 6 um of rows after the 2 um row halo on each side,
252 um2 over the 42 um height, so the channel is about 60% full before
routing. The error row has no room to spare: its four channels share what
eight macros leave of the quarter's width, (173.88 - 2.16 - 8 x 16.72) / 4,
which is 9.45 um on the site grid at the present outline. That leaves
229 um2 of rows per channel, about 67% full. The target's channel is 12 um,
because its 139 inputs face the back of capture macro 3 over the upper half
of its height.

The coefficient macros stand 24 um short of the notch side. The capture
accumulator, target, correlator and error unit in the top-right quarter
reach the rest of the L only through that corridor, since the coefficient
macros span the whole height of the top half and a route over them has
only M5 to M7. The corridor also takes the pins of coefficient macro 1 and
leads down to the transform.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span at the present outline
   * - core_rst_n, cfg_in_*, cfg_out_*
     - left, top-left quarter, below the first drive macro
     - M4
     - y = 89.5 to 126.6 um, 133 pins
   * - test_mode, scan_en, scan_clk, scan_in, scan_out
     - left, lower-left quarter, above the error store
     - M4
     - y = 48.1 to 85.5 um, 35 pins
   * - drv_*
     - top, over the drive macros
     - M5
     - x = 4.1 to 87.0 um, 68 pins
   * - core_clk
     - top, at the centroid of the L (x = 5W/12)
     - M5
     - x = 145.8 um
   * - cap_lane0 to cap_lane3
     - notch top side (y = H/2), nine pins per lane at 0.96 um
     - M5
     - lanes start at x = 184.9, 224.4, 263.9 and 303.4 um
   * - cap_clk, cap_rst_n
     - notch top side, between lanes 1 and 2
     - M5
     - x = 247.5 and 248.4 um

Each pin is 0.192 um long and stands on a track of its layer. The lane
pins end 20 um short of the target macro.

Keep-outs and cells
-------------------

- The notch carries a placement blockage and an obstruction on every
  routing layer, so that tools which see only the bounding box keep out of
  it. No supply shape reaches into it.
- Tap cells (TAPCELL_ASAP7_75t_L) stand every 25 um in each row, with end
  caps at every row end. Rows stop 2 um short of every macro.
- Signals route on M2 to M7 and clock nets on M6 and M7, the two layers of
  lowest resistance below the supply straps' M8 and M9 (runs/clock_tree.rst).
