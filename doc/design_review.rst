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
