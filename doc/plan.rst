seymouria-dpd design plan
=========================

seymouria-dpd is the iterative learning predistortion engine of the coherent
transmitter DSP. One engine serves both polarizations. A 1,024-sample
training frame per tributary (XI, XQ, YI, YQ) repeats on the line. Each
iteration the block streams the drive frame to the transmit pattern buffer, capture
the loopback from the monitor receiver with fourfold averaging, find the
loopback delay, form the error against the target frame, filter the error in
the frequency domain, and add the filtered error, scaled by the learning
gain, to the drive frame.

The block is one level, ``seymouria_dpd``, placed flat in ASAP7 with about
50,000 standard cells and 20 SRAM macros. There are no hardened partitions,
so flat timing is the only timing. Ports, packets, registers and resets are
specified in the interface specification (``doc/interface.rst``). This note
covers the function, the number formats, the memories, the pipeline, the
floorplan and the clocking.

Iteration sequence
------------------

A start command runs the sequence below. Parameters are copied into working
registers at start, so a later register write changes nothing until the
next start.

#. **Drive.** The drive frame is streamed to ``drv_data``, 1,024 beats, with
   ``drv_first`` on beat 0 and ``drv_last`` on beat 1,023.
#. **Settle.** The engine waits the settle count of core cycles after the
   beat with ``drv_last`` is accepted.
#. **Capture.** The capture start crosses into cap_clk. From the first
   sample pair in which all four lanes are valid on both edges, the capture
   takes ``AVG`` consecutive frames of 1,024 samples per lane and sums them
   into the capture accumulator. The first frame writes without adding.
#. **Acquire** (when requested, on the first capture of the run that
   completes, and not again in that run). The correlation pass runs on the
   same capture with the window base stepped by ``CORR_LAGS`` over the whole
   frame. The position with the largest ``C[k]`` over all windows, the lowest
   position on a tie, sets the working base to that position less
   ``CORR_LAGS / 2``.
#. **Correlate.** One pass over the frame gives the ``CORR_LAGS``
   correlation sums of the window. The peak is qualified (below).
#. **Error**, **forward FFT**, **weighting**, **inverse FFT**, **update**,
   only after a qualified peak.
#. The iteration count is raised, and the sequence goes on at the drive
   phase. After the last iteration the new frame is driven once more and the
   engine returns to idle.

A capture that is aborted (valid gap, lane mismatch, cap_clk reset) or a
peak that is not qualified leaves the drive frame as it was. The engine then
counts the event and starts again at the drive phase, so that every capture
begins the settle count after a ``drv_last`` and sample 0 keeps its place in
the frame. A retry limit stops a run that fails too often in a row.

Number formats
--------------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity. ``sat16`` clamps to [-32768, 32767] and
``sathalf`` to [-16384, 16383]. ``half_even(v)`` is ``v / 2`` rounded half
to even, that is ``(v >>> 1) + (v & (v >>> 1) & 1)``.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - captured sample ``x``
     - 8
     - integer, as received
   * - capture sum ``s``
     - 16
     - sum of ``AVG`` samples (at most 11 significant bits)
   * - target sample ``t``
     - 8
     - integer, same scale as a captured sample
   * - drive sample ``d``
     - 16
     - integer, 256 units per target unit
   * - error and transform sample (each of I, Q)
     - 16
     - integer, 256 units per target unit before the transform
   * - coefficient ``H`` (each of re, im)
     - 16
     - Q2.14
   * - twiddle (cos, sin)
     - 16
     - Q1.15, ``round(32767 * cos(2 pi k / 1024))`` and likewise for sin
   * - learning gain ``GAIN``
     - 16
     - unsigned Q2.14
   * - normalization gain ``NORM``
     - 16
     - unsigned, 256 is unity
   * - peak ratio ``RATIO``
     - 8
     - unsigned Q4.4
   * - correlation sum ``C[k]``
     - 32
     - integer

Averaging and correlation
-------------------------

With ``A = AVG_LOG2`` and ``AVG = 2^A`` (1, 2, 4 or 8), the capture sum of
lane ``t`` at sample ``m`` is ``s_t[m]``, and the averaged sample is
``c_t[m] = s_t[m] >>> A`` (8 bits). With working base ``b`` and lags
``k = 0 .. CORR_LAGS-1``::

    C[k] = sum over n = 0..1023, t = 0..3 of  tgt_t[n] * c_t[(n + b + k) mod 1024]

The peak is the lowest ``k`` with the largest ``C[k]``. It is qualified when
it is positive and large against the mean magnitude::

    C[k] * 16 * CORR_LAGS  >  RATIO * sum over k of |C[k]|

Comparing against the mean of magnitudes, not the signed mean, rejects a
noise peak when the true delay lies outside the window and the signed sums
cancel. The outcome of a pass:

.. list-table::
   :header-rows: 1

   * - peak
     - lag
     - result
     - working base (tracking on)
   * - qualified
     - 1 .. CORR_LAGS-2
     - accepted, error and update run
     - ``b + k - CORR_LAGS/2``
   * - qualified
     - 0 or CORR_LAGS-1
     - rejected, counted, new drive pass and capture
     - ``b + k - CORR_LAGS/2``
   * - not qualified
     - any
     - rejected, counted, new drive pass and capture
     - unchanged

An edge lag may be the sidelobe of a peak just outside the window, so it
never feeds the update. A weak peak never moves the base, so a short
disturbance of the loopback leaves the window where it was. With tracking
off the base stays at the value set at start or by acquire.

Error
-----

With the accepted lag ``k`` the aligned sample index is
``m = (n + b + k) mod 1024``, and::

    e_t[n] = sathalf( (tgt_t[n] << 8) - ((s_t[m] * NORM) >>> A) )

The error is limited to half scale so that the first butterfly stage cannot
overflow (a full-scale ``a = FS(1+j)``, ``b = -FS(1+j)`` with ``W^128``
would give 1.41 FS). Polarization X is the complex frame ``e_XI + j e_XQ``,
and Y is ``e_YI + j e_YQ``.

Transform
---------

The transform is a radix-2 constant-geometry FFT of 1,024 points per
polarization. ``W^e = exp(-2 pi j e / 1024)`` is formed from the quarter-wave
table ``C[k], S[k]`` (k = 0 .. 255)::

    e < 256:   W^e = C[e]     - j S[e]
    e >= 256:  W^e = -S[e-256] - j C[e-256]

**Forward stage** ``s`` = 0 .. 9, decimation in frequency, for ``i`` = 0 ..
511 with ``a = x[i]``, ``b = x[i + 512]`` and ``e = (i >> s) << s``::

    y[2i]     = sat16(half_even(a + b))
    d         = a - b                                (17 bits per part)
    y[2i + 1] = sat16((d * W^e + 2^15) >>> 16)       (real and imaginary parts apart)

After ten stages position ``p`` holds bin ``bitrev10(p)``, scaled by 1/1024.

**Weighting** at position ``p``, with the coefficient stored at position
``p`` (which is ``H[bitrev10(p)]``)::

    y[p] = sat16((x[p] * H + 2^13) >>> 14)

**Inverse stage** ``s`` = 0 .. 9, decimation in time (the transpose of the
forward form), for ``i`` = 0 .. 511 with ``a = x[2i]``, ``b = x[2i + 1]``
and ``f = (i >> (9 - s)) << (9 - s)``::

    u          = (b * conj(W^f) + 2^14) >>> 15
    y[i]       = sat16(a + u)
    y[i + 512] = sat16(a - u)

Every shift in the transform rounds to nearest. With plain truncation each
output carries a mean error of about -0.5 LSB, which the 1/1024 forward
scaling turns into an offset in every bin, and the unscaled inverse then
adds into time sample 0 (about 1,800 LSB there, measured on the model). With
rounding the worst sample error of a forward and inverse pass with unity
coefficients is about 70 LSB and sample 0 about 31 LSB.

The inverse takes bit-reversed bins and returns natural order, without
scaling, so the whole transform is the circular convolution of the error
with the impulse response of ``H``. Complex products keep every bit until
the shift. Forward stage 0 and inverse stage 9 are the only stages whose two
butterflies in a cycle need different twiddles, so those two run at half
rate.

Update
------

With the transform result ``r`` (``r_XI + j r_XQ`` from polarization X, and
likewise Y)::

    d_t[n] = sat16( d_t[n] + ((r_t[n] * GAIN) >>> 14) )

Memories
--------

Every macro sits behind a wrapper whose inputs are registered beside the
macro and whose read data is registered in the next cycle. A request in
cycle ``t`` therefore returns its read data in cycle ``t + 3``. A write
replaces the word, and a read in the cycle of a write to the same word
returns the old word. The wrapper holds its read data until the next read,
because the fakeram read port drives X after a cycle with ``ce_in`` low.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - word
     - placement of index
   * - drive frame
     - 4 x fakeram_256x64
     - ``{YQ, YI, XQ, XI}`` of time ``n``, 16 bits each, XI low
     - macro ``n[1:0]``, address ``n[9:2]``
   * - capture accumulator
     - 4 x fakeram_256x64
     - sums of samples ``4a .. 4a+3`` of one lane, sample ``4a+j`` at bits ``16j``
     - macro = lane, address ``a``
   * - error store, banks A and B
     - 8 x fakeram_256x64
     - two complex samples ``2w'`` (low) and ``2w'+1``, each ``{Q, I}``
     - word ``w``: ``w[9]`` polarization, macro ``{w[8], w[0]}``, address ``{w[9], w[7:1]}``
   * - target frame
     - 1 x fakeram_256x128
     - times ``4w .. 4w+3``, tributary ``t`` of time ``4w+j`` at bits ``32j + 8t``
     - address ``w``
   * - coefficients
     - 2 x fakeram_256x128
     - positions ``4w .. 4w+3``, each ``{im, re}`` at bits ``32j``
     - macro = polarization, address ``w``
   * - twiddles
     - 1 x fakeram7_256x32
     - ``{S[k], C[k]}``, cos low
     - address ``k``

Each bank of the error store holds both polarizations, 512 words each. A
forward stage reads words ``c`` and ``c + 256`` of one bank and writes words
``2c`` and ``2c + 1`` of the other, and an inverse stage reads ``2c`` and
``2c + 1`` and writes ``c`` and ``c + 256``. Either pair falls in two
different macros of its bank, so every full-rate cycle reads two macros of
one bank and writes two of the other. The error unit writes bank A, the 21
passes (10 forward, weighting, 10 inverse) alternate the banks and end in
bank B, where the update unit reads.

The 128-bit memories are written by read-modify-write of the addressed
field, because the macros have no write mask and packets carry 64 bits.

Pipeline and unit boundaries
----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
     - cycles
   * - capture front end
     - ``dpd_capture``
     - capture accumulator (write)
     - 4,360 at AVG 4
   * - correlator
     - ``dpd_correlator``
     - capture (read), target (read)
     - 4,113 + 5 x CORR_LAGS
   * - error unit
     - ``dpd_error``
     - capture, target (read), error bank A (write)
     - 2,058
   * - transform unit
     - ``dpd_transform``
     - error banks A and B, twiddles, coefficients
     - 12,504 for the three passes
   * - update unit
     - ``dpd_update``
     - error bank B (read), drive frame (read and write)
     - 2,058
   * - drive output
     - ``dpd_drive``
     - drive frame (read)
     - 1,030 with drv_ready high
   * - packet decoder
     - ``dpd_packet``
     - every memory, while idle
     - per packet
   * - sequencer
     - ``dpd_sequencer``
     - none
     -

The sequencer starts one unit at a time with a one-cycle ``start`` and
waits for its one-cycle ``done``. Each memory has one owner per phase, and
the top selects the owner by the sequencer's phase, so no two units ever
request the same macro in one cycle. Each unit has its own clock gate,
enabled during its phase, while its domain's reset is active, and by
``scan_en``.

The capture accumulator reads a word at cycle ``t`` and writes the sum at
``t + 3``, inside the 5-cycle limit of the single-port macros. The FIFO
gives a sample pair at most every second core cycle, so the next word's
read comes at ``t + 4`` or later.

Only the transform works at a full time index per cycle. The first
synthesis (runs/) came out at twice the specified size, so the other units
trade cycles for area within the iteration budget:

- The correlator takes the four tributaries serially. Each lag has one
  8x8 multiplier and one accumulator, and a pass streams each time index
  over four cycles through a window of ``4 x CORR_LAGS - 3`` bytes. The
  product is registered before the accumulate. Each lag's sum is kept in
  28 bits, the exact bound for 4,096 products of at most 2^14. Its low 16
  bits are the only single-cycle loop, and the carry goes into the upper 12
  bits one cycle later.
- The error and update units have two multipliers each and take one time
  index every two cycles, one polarization per cycle.
- The transform forms each complex product from three multipliers,
  ``k1 = Wr (dr + di)``, ``k2 = dr (Wi - Wr)``, ``k3 = di (Wr + Wi)``, with
  ``re = k1 - k3`` and ``im = k1 + k2``. This is exact, so the results are
  those of the four-multiplier form.

Iteration budget
----------------

At fourfold averaging, from one capture start to the next, with
``drv_ready`` high, a settle count of 1,024 and CORR_LAGS = 8:

.. list-table::
   :header-rows: 1

   * - phase
     - core cycles
   * - capture, 4 x 1,024 samples at 1 GS/s
     - 4,360
   * - correlate, 4 x 1,024 + fill and search
     - 4,153
   * - error, 2 x 1,024 + pipeline
     - 2,058
   * - forward FFT, 10 stages of 512 slots (1,024 in stage 0) + drain
     - 5,734
   * - weighting, 1,024 + pipeline
     - 1,036
   * - inverse FFT
     - 5,734
   * - update
     - 2,058
   * - drive out
     - 1,030
   * - settle and start
     - 1,026
   * - total
     - 27,189

The bound is 32,000 cycles. The testbench measures it and prints
``FIGURE iteration_cycles N``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - core_clk
     - chip PLL
     - 0.941 ns (1.0625 GHz)
     - 28 ps / 8 ps
   * - cap_clk
     - monitor receiver, asynchronous to core_clk
     - 2.0 ns, both edges used
     - 50 ps / 8 ps
   * - scan_clk
     - tester, shift only
     - 10.0 ns
     - 50 ps / 8 ps

Two modes are timed. ``func`` holds ``test_mode`` and ``scan_en`` at 0 and
runs core_clk and cap_clk. ``shift`` holds ``test_mode`` at 1, which puts
scan_clk at the root of both trees through the clock muxes
(``dpd_clock_mux``), and leaves ``scan_en`` free, so shift and capture paths
are both timed at scan_clk.

core_clk enters on the top edge above the centre of the L, passes its clock
mux and feeds a trunk toward the centroid of the L, with a clock gate
(``dpd_clock_gate``, the kit's ICG) per unit. In the layout the mux (sized
to AO21x2) sits on the row nearest the pin, a BUFx24 beside it drives the
trunk, and the tree builder makes the branches from SLVT BUFx12; each
fakeram clock pin has a BUFx12 of its own fed from a tree net chosen for its
arrival (runs/clock_tree.rst). The fakeram clock pins are
hung on the register tree after the tree is built, about 30 ps early, which
covers most of their 55 ps hold at the fast corner. The 80 ps skew budget is
split into that 30 ps lead and 50 ps among the registers. Hold buffers at
the macro inputs are the fallback, with room kept for about five per pin.
Insertion delay is at most 350 ps at the slow corner.

cap_clk enters at the notch between lanes 1 and 2 and feeds a small tree
along the capture strip, one leaf per lane for that lane's 18 capture flops.
The lane bits are stable from 300 ps before to 300 ps after each edge. At
the slow corner the hold slack of a capture flop is about::

    300 + 0.95 d - 1.05 c - t_hold - 8   (ps)

with pin-to-flop data delay ``d`` and clock insertion ``c``. The clock may
therefore arrive at most 250 ps later than the data, so the lane flops sit
beside the cap_clk pin and matched delay goes on the data if needed. Each
lane's nine bits must lie within 40 ps of data-to-clock skew.

Resets
------

Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``core_rst_n`` and ``cap_rst_n`` are asynchronous pins,
each synchronized into its own domain by a ``dpd_sync``, and into the other
domain to clear that side of the capture FIFOs. In ``test_mode`` the
synchronizer outputs are bypassed by the pins. Clock gates are held open
while their domain's reset is active, so every register sees a clock edge
under reset whatever the sequencer's phase. What each reset does and its
minimum length are given in the interface specification.

Scan
----

Sixteen chains cover every flop, stitched by location after placement.
Negative-edge capture flops head their chain, and no chain ends on a
synchronizer's first stage. The scan ports stand in the RTL with
``scan_out`` tied low until the chains are stitched. Clock gates take
``scan_en`` on their test enable.

Floorplan
---------

The outline is an L inside a 2:1 bounding box of width ``W`` and height
``H = W / 2``. The monitor receiver takes the lower-right quarter (the
notch), which holds no rows, cells, supply shapes or routing. Signals route
on M2 to M7.

Macro area is 16 x 702.2 + 3 x 1,404.5 + 351.1 = 15,800 um2. The estimate was
about 9,500 scan flops (3,080 of them in the macro wrappers) and 40,000
logic cells at about 0.12 um2, about 8,500 um2 of cells. At a starting
utilization of 53%, ``(8,500 + 15,800) / 0.53 = 45,850 um2``, and the L is
``3/4 W H = 3 W^2 / 8``, so ``W = 350 um``, ``H = 175 um``. The outline is
checked against the first synthesis (runs/). With CORR_LAGS = 8 the
netlist has 7,960 flops and 6,614 um2 of cells before the scan swap, and
the floorplan script (see the floorplan note) sizes the L from it to
349.92 x 174.96 um, at 53.0% starting utilization.

Drawn to scale, one character per 7 um across and 12.5 um down (origin
lower left)::

    y=175 +-------------------------+-------------------------+
          |DDDD drive pins    PP  CC|  AAAA   capture acc.   T|
          |DDDD               PP  CC|  AAAA                  T|
          |drive,update       PP  CC|  correlator, error     T|
          |packet,sequencer       CC|                        T|
    cfg   |                       CC|                        T|
    pins  |   transform             |LLLL cap strip LLLL     T|
    y=87.5|   butterfly             +--lane pins--- cap_clk--+ (notch top)
          |                         |                         |
          |                         |   notch: monitor        |
          |EEEE EEEE t              |   receiver, no rows     |
          |EEEE EEEE w              |                         |
    y=0   +-------------------------+-------------------------+
          x=0                     x=175                    x=350

- Top-left quarter: the four drive-frame macros (D) along the top edge
  under the drive pins, with the drive output, update unit, packet decoder
  (P) and sequencer. The two coefficient macros (C, 84 um tall) stand flush
  with the top edge at the inner corner, toward the transform.
- Top-right quarter: the capture flops and FIFOs (L) in a strip along the
  notch edge, each lane's nine bits together under its pins with cap_clk in
  the middle. The capture accumulator macros (A) sit above them along the
  top edge, the target macro (T, 84 um tall) stands flush with the right
  edge, and the capture strip and lane pins end about 20 um short of it.
  The correlator and error unit fill the rest.
- Lower-left quarter: the transform unit, with the eight error-store macros
  (E) and the twiddle macro (tw) along the bottom edge around the
  butterfly, within about 80 um of it. This is the farthest point from the
  capture flops.

Macros are placed by script from the netlist by query, flush with the core
edges, in R0 or MY so that their pins (all on one side, M4) face the logic
they serve, with channels wide enough for about five hold buffers per pin.

The power grid has M1 and M2 follow-pin rails, M5 and M6 straps, macro
grids over the fakeram M4 supply pins, and M8 and M9 straps that are the
block's supply pins. The strap pitch follows from the 3% static drop budget,
with 2.5 mW per 256x64, 4 mW per 256x128 and 1.5 mW per 256x32 macro.

Verification
------------

The bit-exact Python model in ``model/`` is the reference for every formula
above. The self-checking testbench is written from this plan and the
interface specification and is checked against the model's vectors in
``tests/cases/``. The capture start crosses into cap_clk, so sample 0 can
move by a pair from run to run. The bench therefore checks bit-exactly the
results that do not depend on it (the aligned capture, error and drive
frame), and checks the correlation against its own reference for the
rotation that it reads back.

RTL freeze
----------

The RTL was frozen at commit 27443d8 (CORR_LAGS = 8). A later RTL change
needs a reason from a report, a review case or a failing test, named in its
commit message, and the outline then joins the locked targets.

One change followed, in commit dd7915b, for the setup report of route-3,
where 96 endpoints failed at SS behind the ready and valid inputs of the
drive and configuration streams and behind the encoded macro read select.
The drive output became a two-entry stage loaded by pointer, the response a
mux of a header and a beat register, and the read select a one-hot register
set a cycle ahead (design review, L-1). The outline stayed at 349.92 x
174.96 um, with a starting utilization of 53.1%.
