First synthesis of the whole design
===================================

Run ``synth-l16`` on commit dca8901, with the project's synthesis script
(``flow/synth.tcl``, SS libraries, LVT and RVT, ABC with a 941 ps target)
and CORR_LAGS = 16.

The whole block came out at twice the specified size.

.. code-block:: text

   103834 2.88E+04 cells
    12040 3.51E+03   DFFHQNx1_ASAP7_75t_L
       36   10.498   DFFLQNx1_ASAP7_75t_L
        6    1.575   ICGx1_ASAP7_75t_R
   Chip area for module '\seymouria_dpd': 28776.056140

Buffers and inverters are 14,619 of the cells. Cell area without the macros
is about 12,980 um2, against the plan's estimate of 8,500.

Every unit was then synthesized alone with the same script to find where the
cells go:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - correlator, 16 lags
     - 37,568
     - 2,799
   * - correlator, 8 lags
     - 20,800
     - 1,630
   * - transform
     - 24,116
     - 1,991
   * - error
     - 10,844
     - 1,002
   * - update
     - 10,386
     - 1,001
   * - packet decoder
     - 6,686
     - 717
   * - capture front end
     - 5,833
     - 1,059
   * - drive output
     - 3,506
     - 638
   * - sequencer
     - 2,069
     - 321

Synthesis options alone do not close the gap. On the transform, Booth
multipliers took 24,116 cells to 23,228, plain adders in place of
Kogge-Stone to 21,391, and the kit's full-adder map gave 23,237. Even at 8
lags the block would stay near 84,000 cells.

Cause: the plan runs the correlator, error and update units at one time
index per cycle with all four tributaries in parallel, so they carry 64, 4
and 4 multipliers, while the iteration uses only about 22,400 of its
32,000 cycles.

Fix, taken into the RTL:

- The correlator takes the four tributaries serially, one product per lag
  per cycle, so a pass streams each time index over four cycles.
- The error and update units use two multipliers each and take one time
  index every two cycles.
- The transform keeps two butterflies per cycle but forms each complex
  product from three multipliers.
- The drive output's prefetch buffer is cut to what the 3-cycle read
  latency needs.

The iteration budget after these changes is given in the design plan.

Sizing after the change
-----------------------

Runs ``synth-l16`` and ``synth-l8``, same script, on the restructured RTL
(commit of this record), with CORR_LAGS at 16 and at 8:

.. list-table::
   :header-rows: 1

   * - CORR_LAGS
     - cells
     - of which buffers
     - flops
     - cell area, um2
   * - 16
     - 57,989
     - 4,377
     - 8,584
     - 7,304
   * - 8
     - 52,884
     - 4,110
     - 7,960
     - 6,614

Each lag costs about 640 cells, and 8 is the smallest size the
specification accepts, so CORR_LAGS = 8 brings the block nearest 50,000
cells (48,774 without buffers). The window then spans lags 0 to 7, a peak
is accepted at lags 1 to 6, and acquire takes 128 passes.
