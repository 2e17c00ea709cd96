Placement of the full netlist
=============================

Runs of the flow from synthesis through timing repair at placement
(``make report``), on the ASAP7 slow and fast corners with ideal clocks.
Each run after the first changed one thing in the flow or took a newer RTL.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - change
     - func setup SS, WNS / TNS (ps)
     - shift setup SS, worst (ps)
     - hold FF, worst (ps)
     - slew violations, func
     - cells
     - utilization over the L
   * - 1
     - CORR_LAGS 16, 58,628 cells
     - first run, scan_en held at 0 throughout
     - +0.2 / 0
     - -55,447
     - -12.3
     - not counted
     - 62,906
     - 54.4%
   * - 2
     - same
     - scan_en released before placement
     - -0.1 / -0.1
     - -1,466
     - -12.2
     - not counted
     - 61,928
     - 54.3%
   * - 3
     - packet decoder change, 58,137 cells
     - scan enable tree by bisection
     - -8.1 / -77.5
     - +1,290
     - -12.3
     - 51
     - 62,385
     - 54.3%
   * - 4
     - CORR_LAGS 8, 52,884 cells
     - test_mode released for repair_design
     - +0.6 / 0
     - +1,320
     - -12.1
     - 8
     - 55,880
     - 53.8%
   * - 5
     - same
     - larger buffers on the upper tree levels
     - +0.6 / 0
     - +1,404
     - -12.1
     - 2
     - 55,880
     - 53.8%

No run was routed, so there is no overflow or DRC figure. Global placement
ended at a weighted routing congestion of 1.03 in run 5.

Scan enable
-----------

Run 1 met setup in func and failed shift by 55 ns. The functional
constraints hold scan_en at 0, so neither buffer_ports nor repair_design
touched its net, and the port drove every scan flop directly::

     8568 10672.6 42456.9 46296.8 49296.8 ^ scan_en (in)
                            -55446.7   slack (VIOLATED)

With the case analysis released before placement (run 2), repair_design
buffered the net as a chain along its Steiner tree, 28 buffers deep. The
falling-edge capture flops get half a scan_clk period after the 3 ns input
delay, and the chain took 3.4 ns::

     24   30.2  190.9  126.9 6361.1 ^ place20547/Y (BUFx2_ASAP7_75t_L)
                            -1466.1   slack (VIOLATED)

repair_design with ``-buffer_gain 4`` built the same kind of chain from
BUFx16f cells and still missed by 557 ps. The placement script now builds
the tree itself after global placement. The loads are split by recursive
bisection into groups of at most 24, with a buffer at the centre of each,
and the buffers are grouped again up to the port: 546 buffers in three
levels, with the scan_en input at 3,197 ps and the flop at 3,609 ps in the
trial on run 2's placement.

test_mode
---------

Run 3 left 51 pins over the 320 ps slew limit, up to 613 ps, all on the
test_mode net and on the reset bypass muxes that it selects. test_mode is
held in both modes, so repair skipped its net, which runs from the left
edge to the capture strip. Releasing it for repair_design alone brought
the count to 8 in run 4. Six of those were on the top levels of the scan
enable tree (up to 339 ps), which now use BUFx12f.

Open items
----------

- Two pins stay over the slew limit in func (595 and 566 ps), the scan_clk inputs
  of the two clock muxes. scan_clk is held in func and is a clock in shift,
  so no repair touches its wire from the left edge. This goes to the
  clock tree step, together with the placement of the muxes themselves,
  which global placement left at (146, 86) um for core_clk and
  (216, 89) um for cap_clk.
- Hold at the fast corner misses by 12 ps at the fakeram data inputs
  (713 endpoints, TNS -4.9 ns), as expected before the tree. The macro
  clock arriving early and the hold buffers are work for the clock tree step.
- The capture flops lie 6 to 57 um from their lane pins, and the DDR window
  is not yet checked with a real tree.
- The run 3 miss of 8 ps was on cfg_out_ready, whose 470 ps input budget
  fans out to the 64 response data registers. Later netlists met it.

Worst paths
-----------

Run 5, func, SS, from ``build/report/func_ss_setup_worst.txt``::

    u_transform.mode_forward$_SDFFE_PP0P_/QN    u_transform.data_im[0][16]$_DFF_P_/D        0.6
    u_error.product_carry[7]$_DFF_P_/QN         u_error.difference[0][55]$_DFF_P_/D         1.0
    u_transform.product_sum[75]$_DFF_P_/QN      u_transform.complex_re[0][39]$_DFF_P_/D     1.1
    u_correlator.target_hold[6]$_SDFF_PP0_/QN   u_correlator.product[0][13]$_DFF_P_/D       1.2
    cfg_out_ready                               cfg_out_data[6]$_SDFFE_PP0P_/D              2.8

What fixed the long paths of the first netlists:

- The transform's complex products were split into two registered halves
  of each 17x17 multiply. The three-multiplier form now leaves each product
  as a registered Booth sum and carry, added once in the complex-sum stage.
- The error and update units' 16x16 products are registered as sum and
  carry words, and the final add and saturation take the next stage (about
  -100 ps before, on unplaced unit netlists, +70 and +175 after).
- The correlator's product is registered before the accumulate, and the
  accumulate is split into a 16-bit loop and a 12-bit upper part a cycle
  later.
- cfg_out_ready, with its 470 ps input budget, reaches the 64 response data
  registers through one enable level, which meets by about 3 ps.
