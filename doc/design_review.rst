Design review
=============

The plan was reviewed against the requirements before design work started,
and a second set of cases was worked through it later. Each case below held
for the plan as it then stood. The plan and the specification were changed
as stated, and the last column names the testbench run (``+test=NAME``) or
the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Capture index 0 was not tied to the frame. With a 40-sample loop delay and line phase 300 at capture start the aligning lag is 764, far outside a 16-lag window, and the phase moves by about 578 samples per iteration.
     - The capture starts a settle count after ``drv_last``, and the pattern buffer plays from sample 0 a fixed latency after ``drv_last``. Acquire sweeps the window over the whole frame once.
     - ``workload`` (loop delay outside the first window, acquire, then iterations within the window)
   * - DR-2
     - serious
     - The four lanes had no common sample 0, since each lane's pointer synchronizer can see a pair one core cycle apart.
     - One synchronized start marks the same pair as first in all four FIFOs, older entries are dropped, and disagreeing valids abort with lane mismatch.
     - ``lanes`` (capture starts at random cap_clk phases, one lane's valid dropped for one edge)
   * - DR-3
     - serious
     - A peak at the window edge, or a delay outside the window, still fed error, transform and update.
     - A peak is accepted only when qualified and at lags 1 to CORR_LAGS-2. Otherwise the update is skipped, the event is counted and the capture is repeated.
     - ``peaks`` (cases edge and outside: delay at the last lag and just past the window)
   * - DR-4
     - serious
     - A lane whose valid stays low held the sequencer in capture for ever.
     - A capture timeout (register TIMEOUT) ends the run with a status bit per short lane. STOP is accepted at any time.
     - ``lanes`` (one lane held low, cap_clk faster than the FIFOs drain), ``fullscale`` (STOP in acquire, correlation and error, then the model's run)
   * - DR-5
     - serious
     - A cap_rst_n pulse during drive output or update left a broken stream or a mixed drive frame.
     - A cap_clk reset aborts only a capture in progress. Drive output and update finish their pass.
     - ``resets`` (cap reset during drive with drv_ready low, during update, during capture)
   * - DR-6
     - serious
     - A change of AVG_COUNT in mid-capture mixed two and three frames per word, and a host write of the window base could meet a tracking update.
     - Parameters are copied at start. Parameter and memory writes while running get BUSY.
     - ``packets`` (parameter write during capture)
   * - DR-7
     - serious
     - DDR hold at the slow corner failed with the plan's own 350 ps insertion and 40 ps data delay.
     - The cap_clk insertion at the capture flops may exceed the pin-to-flop data delay by at most 250 ps. Lane flops sit beside the cap_clk pin.
     - per-lane capture report at SS and FF in ``scripts/clock_report.tcl``, run by ``make signoff`` on the routed layout (runs/clock_tree.rst)
   * - DR-8
     - minor
     - The 128-bit macros have no write mask, so bins loaded in natural order overwrote each other in one coefficient word.
     - Target and coefficient writes are read-modify-write of their field.
     - ``packets`` (coefficients in natural bin order, target in time order, read back)
   * - DR-9
     - minor
     - A full-scale error with equal I and Q wrapped in the first forward stage.
     - The error is limited to half scale and every butterfly output saturates.
     - model test ``test_half_scale_butterfly_keeps_sign``, bench ``fullscale``
   * - DR-10
     - minor
     - The 84 um target macro could not stand above the capture strip in an 87.5 um quarter.
     - The 256x128 macros stand flush with a core edge, the target at the right edge, and the strip ends short of it.
     - floorplan script and ``scripts/check_floorplan.py`` in CI
   * - DR-11
     - minor
     - An early macro clock of 20 to 40 ps left too little of the 80 ps skew for gated branches.
     - The skew budget is split into a 30 ps macro lead and 50 ps among registers, with hold buffers at the macro inputs as the fallback.
     - ``scripts/clock_report.tcl`` on the routed layout (insertion, skew, macro lead; runs/clock_tree.rst)
   * - DR-12
     - minor
     - The cell area estimate implied 0.087 um2 per cell.
     - The estimate is now about 8,500 um2, and the outline follows the first synthesis.
     - first synthesis record in runs/
   * - R2-1
     - serious
     - After a rejected peak the engine captured again without a new drive pass. The second capture started 5,420 core cycles later, 19 samples away in the frame, outside a 16-lag window, and each retry moved the delay again.
     - Every repeated capture (rejected peak, valid fault, cap_clk reset) follows a new drive pass and the settle count.
     - ``peaks`` and ``lanes`` (the iteration after a rejected or aborted capture is accepted at the same lag)
   * - R2-2
     - serious
     - A unit whose clock gate was closed by the idle sequencer saw no edge during reset, so a write-valid bit could stay at its power-up value.
     - Every functional clock gate is held open while its domain's reset is active. The minimum reset length covers the gate latency.
     - ``resets``, Verilator runs from random initial state in the mutant check, and the sign-off gate-level runs from three random starts and all ones (passed in signoff-learn and signoff-route1, runs/signoff_runs.rst)
   * - R2-3
     - serious
     - A valid gap on all four lanes shifted later samples, so sums of different frame positions were averaged silently.
     - Once a capture has started, any edge with a valid low aborts it (valid gap or lane mismatch), and it is repeated after a new drive pass.
     - ``lanes`` (a gap on all lanes in the second frame; the drive result still equals the model's)
   * - R2-4
     - serious
     - Tracking recentred the window on a weak noise peak and lost the true delay for good.
     - Only a qualified peak moves the base. A weak peak leaves it unchanged.
     - ``peaks`` (weak peak at the last lag, WORK_BASE unchanged)
   * - R2-5
     - serious
     - With a negative signed mean of the correlation sums, any noise peak passed the ratio test.
     - The peak is compared with the ratio times the mean of magnitudes and must be positive.
     - model test ``test_noise_peak_with_negative_mean_is_rejected``, bench ``peaks``
   * - R2-6
     - serious
     - A core reset in mid-frame left the pattern buffer counting beats, so the next frame was stored rotated.
     - A ``drv_first`` port marks beat 0, and the pattern buffer discards a partial frame on it (integration rule).
     - ``resets`` (core reset during drive output, next frame checked in the bench's pattern buffer)

Review of the first routed layout
---------------------------------

The routed layout route-3 and its sign-off run (signoff-route3) were worked
through for the cause of every miss. Each case below was read from those
reports, and the last column names the change and the run or test that
covers it (runs/runs.rst, runs/signoff_runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L-1
     - serious
     - Setup at SS missed by 67.9 ps on 96 endpoints. Grouped by start and end, 64 ran from cfg_out_ready to the enable of every cfg_out_data register, 22 from drv_ready to drv_data and the drive counters, 7 from u_packet.macro_index through the encoded macro read mux to memory_word, and 3 from cfg_in_valid to the beat registers. A ready or valid input arrives after its 430 or 470 ps budget and cannot fan out to 64 enables in the rest of the cycle.
     - The drive output is a two-entry stage whose data registers load by pointer, and the response is a mux of a header and a beat register, so drv_ready and cfg_out_ready steer only pointers and valid flops. The input beat registers load whenever ready is high. The macro read mux takes a one-hot select registered a cycle ahead.
     - bench (17 of 17), reset X-check and its cases, sign-off slack on route-4 (no port path fails; the worst output setup slack is +23.4 ps at SS)
   * - L-2
     - serious
     - The ECO rerouted the whole block in its shift session, which moved setup from +16.2 to -67.9 ps. An incremental route had broken connectivity on untouched nets, because the extraction in the ECO session rewrote every wire it read.
     - The ECO extracts its input in a process of its own and routes only the nets it changed. Its margins follow the measured correlation of the global-route estimate with the routed extraction.
     - ECO trial on route-3 (runs/eco_correlation.rst), ECO stage of route-4
   * - L-3
     - serious
     - core_clk insertion was 359.2 ps and the skew over registers and macros 93.1 ps at SS (limits 350 and 80). The latest registers hung on leaf buffers 45 to 78 um from their tips, on the far side of the coefficient macros.
     - Each leaf buffer is hung on the nearest tip of the register tree after the tree is built. The gated branches that then set both ends were read from route-4's routed SPEF: the transform gate's single buffer below it is taken out (the gate, ICGx8DC, drives both halves of its branch) and the correlator gate gets a BUFx12 of its own.
     - project clock report at SS and FF on route-5 (make signoff in a fresh clone at e2b4b5f): insertion 341.8 ps, register skew 45.0 ps, skew over registers and macros 68.9 ps at SS; 233.8, 39.7 and 57.9 ps at FF (runs/clock_tree.rst, attempt 5)
   * - L-4
     - moderate
     - Port register skew 48.7 ps against 47.05 ps, u_packet.payload[12] among the late leaves of L-3.
     - The fix of L-3 removes the late leaves.
     - sign-off clocks on route-4 (36.6 ps, 0 of 424 port registers over)
   * - L-5
     - moderate
     - Ten pins over the 320 ps slew limit at SS, all on register outputs that stitching had extended (worst 441 ps).
     - The stitch stage repairs slew and capacitance after stitching. The shift-mode hold stage and the shift session of the ECO repair slew and capacitance with the shift constraints, the only mode that sees the scan enable tree.
     - sign-off timing reports of route-5: no pin over its slew limit in either mode at SS, TT or FF (worst 249.0 ps at SS against 320)
   * - L-6
     - moderate
     - Hold missed by 3.5 ps at FF on one scan hop in both modes, after the full reroute of the ECO.
     - The ECO keeps the routes of untouched nets, and global-route hold repair keeps 20 ps.
     - sign-off slack on route-4 (hold met in both modes at every corner)
   * - L-7
     - minor
     - The open item locked-cells recorded no miss: the locked count is a ceiling that the block meets.
     - The row was removed.
     - signoff/pending
   * - L-8
     - minor
     - The README picture showed every wire and hid the floorplan.
     - flow/layout_picture.py draws macros by name, rows, clock trees, notch and pin groups. The full-wire picture stays in runs/.
     - make layout-picture
   * - L-9
     - serious
     - Route-4 missed setup at SS by 32.1 ps on 27 cap_clk FIFO entries to core_clk registers under the 900 ps crossing bound. Each path passed up to 16 hold buffers that the shift-mode hold repair had put at the FIFO entry's output, shared by the scan hop and the functional crossing: in the shift mode the cap_clk tree took scan_clk about 220 ps before the core_clk tree.
     - The shift-mode hold stage delays the scan_clk input of the cap_clk mux by a buffer chain until both trees' median arrivals agree (7 stages). The shift hold repair then inserted 827 buffers instead of 2,483.
     - sign-off slack on route-5: setup met in both modes at SS, TT and FF
   * - L-10
     - moderate
     - Route-4 had one register clock pin at 76.0 ps of slew at TT (limit 60): coefm_rdata[97] lay 48 um from its leaf buffer across the coefficient macros; 48 register clock pins lay more than 25 um from their leaf.
     - After the tree is built, a register more than 25 um from its leaf moves to the nearest leaf of the same branch and depth that is at least 10 um nearer (25 moved).
     - sign-off clocks on route-5: no clock pin over 60 ps at TT
   * - L-11
     - moderate
     - Route-5's capture report read lane 0 at 41.3 ps of data-to-clock spread at SS (limit 40). With the test-mode trees balanced, the shift-mode repairs left one more RVT hold buffer after the lane gate on the rising-edge paths of bits 3 and 5 and of the valid than on bit 1.
     - The final stage swaps every buffer between a lane gate and its capture flops to its SLVT twin, which has the same footprint, so the routes stay (22 buffers).
     - capture report on route-5b: lane 0 at 28.1 ps at SS and 14.0 ps at FF, every lane passing
   * - L-12
     - moderate
     - The ECO's retry after DRT-1231 runs the detailed route in a child process while the parent session keeps its database, so two copies of the routed database are in memory at once (14.9 GB resident in the process that the kernel ended). With route-5's make signoff running beside it, the kernel ended the working build's shift ECO (out of memory); route-5's own ECO went through.
     - Not fixed. One build at a time runs its ECO stage on this machine; route-5's largest process took 16.3 GB.
     - the kernel log of this run; route-5's time records
   * - L-13
     - serious
     - Route-5 missed setup at SS by 23.6 ps from cfg_out_ready to cfg_out_valid: the shift session of the ECO, which times only the shift mode, put two RVT hold buffers on that input. The same blind spot padded the FIFO crossing of route-4 (L-9).
     - Release 1.0: the final stage swaps those two buffers and the path's input and repair buffers to SLVT (routes kept). Release 1.1 flow: see R11-3; the ECO's closing check stopped route-8's first shift session on the same path (-12.9 ps), and the guard of the ECO's shift session was raised to 110 ps.
     - sign-off slack on route-5c: +7.3 ps at SS; route-8: +22.0 ps at SS (signoff-record-8); route-10: ECO check +30.2 ps at SS, sign-off +21.9 ps at SS (signoff-release-10)
   * - L-14
     - serious
     - The Liberty model of route-5c read the early clock-to-output of the drive and configuration outputs up to 161.2 ps (SS) and 102.3 ps (FF) after the flat block, which hides hold misses at the chip: write_timing_model keeps one arc an edge, the latest, and these outputs leave through a select of two registers. scan_out read up to 51.2 ps early, since the model adds the load without the wire to the pin. The check's query also missed cfg_out_data[32] rise.
     - flow/views.tcl times the flat block and the written model in sessions of their own, and flow/lib_arcs.py moves each clock-to-output table onto the flat arrivals and slews at the constraints' output load: a late library and an early one, read with read_liberty -max and -min. The check reads the pair, asks for each edge and transition on its own, and requires both libraries to be equal outside the clock-to-output values.
     - model-5c (runs/timing_model.rst): every item within 0.00 ps at SS and FF; tests/faults/timing_model_bad.sh (four cases)
   * - L-15
     - moderate
     - The scan_out pins are driven over long wires: at SS and 10 fF of load, scan_out[7] has 688 ps of slew at the pin (643 ps at FF), and 14 output transitions, all on scan_out, have more than 300 ps. The stitch stage places each chain's output buffer on its tail flop, so the buffer drives the whole wire to the pin (41.2 fF on scan_out[10]). The sign-off command judges slew at cell pins, so it passes.
     - Release 1.0: not fixed; the models carry the slews, and the integration notes give them. Release 1.1 flow: the clock tree stage drives each scan_out pin from a buffer at the pin, with BUFx4 repeaters every 70 um or less on the wire from the tail flop (26 in all), and ``make check-views`` fails when a scan_out transition at SS exceeds the worst functional output's (``scripts/port_slew.py``).
     - model-5c flat arrivals (runs/timing_model.rst); route-8 and route-10 (``make check-views``, release 1.1): scan_out worst 48.8 ps at SS against 184.7 ps for the worst functional output (688.3 ps in 1.0), and the models within 1.2 ps of the flat block on scan_out at 2 and 30 fF (``make model-load``); ``tests/faults/port_slew_bad.sh``. Closed in release 1.1.
   * - L-16
     - moderate
     - The clean build of 95efa6a (route-6) wrote the same Liberty arcs and values as route-5c's views, but write_timing_model put some pins' timing groups in another order (cap_rst_n's two clocks at SS, the lane pins' setup and hold groups at FF). The sign-off command's rebuilt check compares groups in order, so the committed models read as different from the built ones (12 entries at SS, 432 at FF): a run of the rebuilt check on that build (rebuilt-6) failed.
     - flow/lib_arcs.py writes each pin's timing groups sorted by clock, type and text (fa987e4); the models were committed in that order (f801441).
     - the release run signoff-release (rebuilt); lib_arcs on the model files of route-6 and of model-5c gives byte-identical libraries
   * - R11-1
     - serious
     - The final stage swapped four cells by instance name (two hold buffers of the shift ECO, an input buffer and a repair buffer). A new layout renames them, so a clean build stops at the final stage after about three hours, or swaps some other hold buffer to SLVT. The lane walk followed only BUF cells, so another hold cell ended it without a message.
     - The named swap is gone (the two-mode hold repair of R11-3 removes its cause). The lane walk (``flow/lane_walk.tcl``) passes every cell that its Liberty model marks as a buffer, the HB delay cells included, swaps each to its SLVT twin, and fails the stage on any other cell, a buffer without a twin or a path that ends elsewhere than at a capture flop.
     - ``tests/faults/final_lanes_bad.sh`` (an inverter pair on a lane path fails the walk; a delay cell passes); route-10's final stage (nothing left to swap after the ECO's walk) and its capture report (every lane passes, lanes 12.0, 6.9, 6.9 and 22.5 ps at SS)
   * - R11-2
     - serious
     - Stitching after the tree would change the tree's input, so the tree tuned on 1.0 (insertion 341.8 of 350 ps, skew 68.9 of 80 ps at SS) would act on another database, and restitching after the tree's hold repair would leave that repair's buffers on hops that no longer exist. The scan shift simulation read the stitch stage's chain file.
     - The 1.0 stitch stays the tree's input. ``flow/scan_order.tcl`` orders the chains again inside the tree stage, after the tree's own fixes and before its hold repair, by the leaf buffer of each flop, repairs the rewired nets, removes the cells left without loads and writes ``cts/scan_chains.txt``, which the scan shift simulation and its bad case read.
     - gate-11 (runs/hold_recovery.rst): ``scripts/compare_tree.tcl`` against the 1.0 tree, 950 clock cells and 9,015 clock pins alike; scan shift simulation of the shift-hold netlist passes; ``tests/faults/compare_tree_bad.sh``; route-10: tree stage byte for byte gate-11's, scan shift simulation of the final netlist passes
   * - R11-3
     - serious
     - A hold buffer accepted by the shift session against func setup without its wire can lose about 27 ps once routed, and the worst func path had +7.3 ps at SS. The ECO timed only the shift mode after its shift session, so the miss showed first at sign-off, as in route-5. A merged mode would leave test_mode free and put the reset bypass on every register.
     - Separate sessions stay. The shift sessions of the shift-hold stage and of the ECO keep every net with less than 30 ps of func setup at SS, read by a func timing of the same database (``flow/func_guard.tcl``), from their repair with set_dont_touch. The ECO stage ends with a func timing of its final parasitics at SS and FF (``flow/eco_check.tcl``) and fails below +7.3 ps of setup or below zero hold.
     - ``tests/faults/eco_check_bad.sh`` (the 1.0 final database with its worst path swapped to RVT reads -61.5 ps at SS and fails); route-8's ECO check (failed at -12.9 ps with the 30 ps guard, passed at +30.0 ps with the 110 ps guard); sign-off of route-8: func setup +22.0 ps at SS (cfg_in_valid to cfg_out_valid); route-10's ECO check (+30.2 ps at SS, +206.5 at FF, hold +29.8 and +12.0 ps) and signoff-release-10 (func setup +21.9 ps at SS); route-11's ECO check stopped the build at -12.9 ps at SS (a BUFx2 wire buffer of the func session routed over 159 um), and the ECO's setup session, which sizes cells on the routed parasitics, closed it at +26.7 ps (runs/reset_entry.rst)
   * - R11-4
     - serious
     - One hold cell chosen by delay per area would pick the HB4xp67 (about 67 ps at SS) for every path. One such cell on a lane bit breaks the 40 ps lane spread, and on cfg_out_ready the step does not fit. The cfg_out_ready buffers of route-5 were asked for at SS, not FF.
     - The cell is chosen per class of path (``flow/hold.tcl``): HB4xp67_ASAP7_75t_R only in front of scan inputs, lifted from dont-use by its exact name for that step; BUFx2_ASAP7_75t_R for every other path; a capture lane gets hold cells only on all nine bits alike. The cause table gives the asking corner of each class (FF for 98% of 1.0's buffers), and the margins come from the correlation of runs/hold_recovery.rst.
     - ``scripts/hold_classes.tcl`` on gate-11 and route-8 (2,401 hold cells: 99 HB4xp67 on scan branches, 3 BUFx2 there, the rest BUFx2); capture report of route-8 (lanes 13.2, 7.1, 6.3 and 16.0 ps at SS). Open: signoff-record-8 found shift hold -0.6 ps at SS on cap_lane1_valid, since the final stage's SLVT swap came after the ECO's hold repair; the ECO now swaps first (7573672), and route-9 read +13.7 ps there (slack and electrical pass). Route-10 (release 1.1): 2,437 hold cells (99 HB4xp67 and 3 BUFx2 on scan branches, 135 SLVT BUFx2 on the lanes, the rest BUFx2); shift hold +13.7 ps at SS and +5.9 ps at FF in signoff-release-10
   * - R11-5
     - serious
     - The cause table needs a 1.0 database, and a 1.0 rebuild followed by a new build does not fit a six-hour session, while only one ECO may run at a time on this machine. Four coupled changes judged only after a full routed build would leave no time for a second attempt.
     - The table is read from the cached 1.0 build. The new flow is gated at the end of the shift-hold stage, on the tree, the scan shift simulation and the class counts, before a routed build starts (``make gate REFERENCE=<1.0 build>``).
     - gate-11, committed in runs/hold_recovery.rst before the routed build; route-10 reproduced every stage of the routed builds from an empty ``build/``
