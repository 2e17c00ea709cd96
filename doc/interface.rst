seymouria-dpd interface specification
=====================================

This specification gives what is seen at the ports of ``seymouria_dpd``:
the ports, the configuration packets, the register map, the drive and
capture streams, and what each reset does. The design plan gives the
function and the number formats.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - core_clk
     - in
     - 1
     -
     - top, above the centre of the L
     - core clock, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - left
     - core reset, active low
   * - cap_clk
     - in
     - 1
     -
     - notch top, between lanes 1 and 2
     - capture clock from the monitor receiver, 500 MHz
   * - cap_rst_n
     - in
     - 1
     - async
     - notch top, beside cap_clk
     - capture reset, active low
   * - cfg_in_data
     - in
     - 64
     - core_clk
     - left
     - request beat
   * - cfg_in_valid
     - in
     - 1
     - core_clk
     - left
     -
   * - cfg_in_ready
     - out
     - 1
     - core_clk
     - left
     -
   * - cfg_out_data
     - out
     - 64
     - core_clk
     - left
     - response beat
   * - cfg_out_valid
     - out
     - 1
     - core_clk
     - left
     -
   * - cfg_out_ready
     - in
     - 1
     - core_clk
     - left
     -
   * - drv_data
     - out
     - 64
     - core_clk
     - top
     - ``{YQ, YI, XQ, XI}`` of one time index, 16 bits each, XI low
   * - drv_valid
     - out
     - 1
     - core_clk
     - top
     -
   * - drv_first
     - out
     - 1
     - core_clk
     - top
     - marks beat 0 of a frame
   * - drv_last
     - out
     - 1
     - core_clk
     - top
     - marks beat 1,023 of a frame
   * - drv_ready
     - in
     - 1
     - core_clk
     - top
     -
   * - cap_laneL_data, L = 0..3
     - in
     - 8
     - cap_clk, both edges
     - notch top
     - lanes XI, XQ, YI, YQ
   * - cap_laneL_valid, L = 0..3
     - in
     - 1
     - cap_clk, both edges
     - notch top
     -
   * - test_mode
     - in
     - 1
     - static
     - left
     - scan_clk drives both trees, reset synchronizers bypassed
   * - scan_en
     - in
     - 1
     - scan_clk
     - left
     - shift enable
   * - scan_clk
     - in
     - 1
     -
     - left
     - 100 MHz, shift only
   * - scan_in
     - in
     - 16
     - scan_clk
     - left
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - left
     - chain outputs

Every port that accepts a transfer is registered at the pin side. No port
accepts a transfer while the logic behind it is in reset: ``cfg_in_ready``
is low, ``cfg_out_valid`` and ``drv_valid`` are low, and the capture flops
are held clear.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - drv_data, drv_valid, drv_first, drv_last (out), drv_ready (in)
     - 430 ps, from the mean clock arrival at the registers
   * - cfg_in_* (in), cfg_out_* (out)
     - 470 ps, from the mean clock arrival
   * - cap_laneL_data, cap_laneL_valid
     - stable from 300 ps before to 300 ps after every cap_clk edge at the pins: input delay 0.3 ns minimum and 0.7 ns maximum against each edge of the cap_clk pin
   * - scan_in, scan_en (in), scan_out (out)
     - 30% of the scan_clk period

Streams
-------

``cfg_in``, ``cfg_out`` and ``drv`` are valid/ready streams. A beat moves in
a cycle in which both valid and ready are high. Once valid is high, data and
the markers stay stable and valid stays high until the beat moves. Ready may
change at any time.

Drive stream
~~~~~~~~~~~~

A drive frame is 1,024 beats, time index 0 first, with ``drv_first`` on beat
0 and ``drv_last`` on beat 1,023. The pattern buffer must follow two rules:

- On a beat with ``drv_first`` it discards any partial frame and stores the
  beat at index 0. A core reset in mid-frame therefore costs no rotation of
  the next frame.
- It starts playing the new frame from sample 0 at a fixed latency after it
  accepts ``drv_last``, so the loopback delay seen from ``drv_last`` is
  fixed. The settle count must cover that latency and the loop delay.

Capture lanes
~~~~~~~~~~~~~

Each lane carries one 8-bit sample and a valid on each cap_clk edge, the
rising edge's sample first. While the loopback runs the monitor receiver
keeps every valid high. Once a capture has started, an edge with a valid low
is a fault:

.. list-table::
   :header-rows: 1

   * - on one edge
     - outcome
   * - all four valids high
     - the samples are taken
   * - all four valids low
     - valid gap: the capture is aborted and counted, status bit set
   * - valids disagree
     - lane mismatch: the capture is aborted and counted, status bit set

An aborted capture is repeated after a new drive pass and settle count, so
samples of different frame positions are never averaged together. A capture
starts at the first sample pair after the start reaches cap_clk in which all
eight valids (four lanes, two edges) are high. The first pair that can be
taken is the one whose rising edge is the first cap_clk rising edge more than
four core cycles after the capture start begins, so 3.76 to 5.76 ns after it
at the nominal clocks. A capture that has not ended within ``TIMEOUT`` core
cycles of its request stops the run, with a status bit per lane whose valid
was low on the last edge seen.

The core side drains a lane FIFO at up to one pair every two core cycles,
faster than the nominal 500 M pairs/s. A burst of a faster cap_clk that
begins while cap_clk runs at 500 MHz is absorbed at every phase if it brings
at most 4 pairs more than the core side drains in the same time (one pair
every two core cycles). The other four of the eight entries cover the pairs
that each side sees late through the two-stage pointer synchronizers. The
figure comes from the burst sweep of the capture unit
(runs/capture_burst.rst). If a FIFO is full when a pair arrives, the lanes
stop pushing and the capture cannot complete, so the run ends by the
timeout, with SHORT_LANES 0 and no abort counted. Words of the capture
accumulator beyond the last sample taken keep their earlier contents.

Packets
-------

Requests and responses are built of 64-bit beats. A request is one beat,
except a memory write, which is a header beat followed by one data beat.
Every request gets exactly one response, in order: one beat, followed by a
data beat for a memory read that succeeds.

Request header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - opcode
   * - 55:48
     - tag, returned in the response
   * - 47:44
     - memory space (memory requests), else zero
   * - 43:40
     - reserved, zero
   * - 39:32
     - register address (register requests), else zero
   * - 31:0
     - register write data, command bits, or the memory address in 15:0 with 31:16 zero

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - beats
     - accepted while running
   * - 0x01
     - REG_WRITE
     - 1
     - no
   * - 0x02
     - REG_READ
     - 1
     - yes
   * - 0x03
     - MEM_WRITE
     - 2
     - no
   * - 0x04
     - MEM_READ
     - 1
     - no
   * - 0x05
     - COMMAND
     - 1
     - STOP only

Response header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - opcode of the request
   * - 55:48
     - tag of the request
   * - 47:40
     - status
   * - 39:32
     - register address of the request
   * - 31:0
     - register read data, else zero

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0x00
     - OK
     - done
   * - 0x01
     - BUSY
     - refused because the engine runs; nothing changed
   * - 0x02
     - BAD_OPCODE
     - unknown opcode; the request was taken as one beat
   * - 0x03
     - BAD_ADDRESS
     - unknown register, read-only register, space or address out of range
   * - 0x04
     - MALFORMED
     - a reserved or unused field is not zero, or a bad command

A refused memory write still consumes its data beat. Only an OK memory read
is followed by a data beat. When several statuses apply, the first of this
order is returned: BAD_OPCODE, MALFORMED for a header field, BAD_ADDRESS,
MALFORMED for unused data bits or a bad command, BUSY. Bits 31:0 of a
register read and bits 31:16 of a memory request count as header fields. A
write to a read-only register therefore gets BAD_ADDRESS whether the engine
runs or not.

Requests are taken one at a time. A request needs at least 5 core cycles
from its header beat to its response, counting the cycles of both beats, a
memory read 4 more and a target or coefficient write 5 more. While a response waits on ``cfg_out_ready``, no
further request is taken.

Commands (COMMAND, bits 2:0 of the data field):

.. list-table::
   :header-rows: 1

   * - value
     - command
   * - 0x1
     - START: run ``ITERATIONS`` iterations
   * - 0x3
     - START with acquire before the first iteration
   * - 0x4
     - STOP
   * - other
     - MALFORMED

START while running gets BUSY. STOP is accepted at any time. A running
engine finishes a drive or update pass in progress, so the drive frame and
the drive stream stay whole, and leaves any other phase at once. Until that
pass ends, STATUS shows RUNNING and its phase. STOP while idle does nothing.

Memory spaces
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - space
     - memory
     - address
     - data
   * - 0
     - drive frame
     - time index ``n``, 0..1023
     - the drive word
   * - 1
     - capture accumulator
     - ``lane * 256 + a``, 0..1023
     - the accumulator word
   * - 2
     - error store
     - ``bank * 1024 + w``, 0..2047, bank 0 is A
     - the store word
   * - 3
     - target frame
     - time pair ``p``, 0..511
     - times ``2p`` and ``2p+1``, four 8-bit tributaries each, XI low
   * - 4
     - coefficients
     - ``pol * 1024 + bin``, 0..2047
     - bits 31:0 ``{im, re}`` of the bin in natural order, 63:32 zero
   * - 5
     - twiddles
     - ``k``, 0..255
     - bits 31:0 ``{S[k], C[k]}``, 63:32 zero

A coefficient write stores bin ``b`` at position ``bitrev10(b)``. Target and
coefficient writes are read-modify-write of their 64-bit or 32-bit field in
the 128-bit word. A write with bits 63:32 not zero to space 4 or 5 is
MALFORMED.

Registers
---------

All registers are 32 bits wide. Unused bits read 0 and must be written as 0.
Parameters can be written only while the engine is idle.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - RO
     - 0x44504401
     - block identifier and version
   * - 0x01
     - LAGS
     - RO
     - CORR_LAGS
     - number of correlator lags
   * - 0x04
     - ITERATIONS
     - RW [15:0]
     - 1
     - iterations per start, 0 runs until STOP
   * - 0x05
     - AVG_LOG2
     - RW [1:0]
     - 2
     - captures averaged per iteration, ``2^AVG_LOG2``
   * - 0x06
     - SETTLE
     - RW [15:0]
     - 1024
     - core cycles from drv_last to capture start
   * - 0x07
     - WINDOW_BASE
     - RW [9:0]
     - 0
     - correlation window base, copied to the working base at start
   * - 0x08
     - PEAK_RATIO
     - RW [7:0]
     - 0x40
     - peak test ratio, Q4.4
   * - 0x09
     - GAIN
     - RW [15:0]
     - 0x1000
     - learning gain, Q2.14
   * - 0x0A
     - NORM
     - RW [15:0]
     - 0x0100
     - capture normalization, 256 is unity
   * - 0x0B
     - TIMEOUT
     - RW [15:0]
     - 8704
     - core cycles allowed for a capture, twice nominal at AVG 4
   * - 0x0C
     - CONTROL
     - RW [0]
     - 1
     - bit 0 tracking on
   * - 0x0D
     - RETRY_LIMIT
     - RW [7:0]
     - 16
     - failed captures and rejected peaks in a row at which the run stops (0 acts as 1)
   * - 0x10
     - STATUS
     - RO
     - 0
     - see below
   * - 0x11
     - ITER_DONE
     - RO [15:0]
     - 0
     - iterations completed since start
   * - 0x12
     - REJECTS
     - RO [15:0]
     - 0
     - peaks rejected since start
   * - 0x13
     - ABORTS
     - RO [15:0]
     - 0
     - captures aborted since start
   * - 0x14
     - PEAK
     - RO
     - 0
     - [5:0] lag of the last pass, [8] qualified, [9] accepted
   * - 0x15
     - PEAK_VALUE
     - RO
     - 0
     - ``C[k]`` at the peak of the last pass
   * - 0x16
     - WORK_BASE
     - RO [9:0]
     - 0
     - working base
   * - 0x20 + k
     - CORR[k]
     - RO
     - 0
     - ``C[k]`` of the last pass, ``k < CORR_LAGS`` (while a pass runs, the sum in progress)

STATUS bits:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 0
     - RUNNING
     - a run is in progress
   * - 1
     - DONE
     - the last run completed its iterations
   * - 2
     - STOPPED
     - the last run ended by STOP
   * - 3
     - TIMEOUT
     - the last run ended by a capture timeout
   * - 7:4
     - SHORT_LANES
     - lanes whose valid was low when the timeout struck, undefined when TIMEOUT is below 2
   * - 8
     - LANE_MISMATCH
     - a capture was aborted for disagreeing valids
   * - 9
     - VALID_GAP
     - a capture was aborted for a valid gap
   * - 10
     - CAP_RESET
     - a capture was aborted by a cap_clk reset
   * - 11
     - RETRY_LIMIT
     - the last run ended at the retry limit
   * - 15:12
     - PHASE
     - 0 idle, 1 drive, 2 settle, 3 capture, 4 acquire, 5 correlate, 6 error, 7 forward, 8 weight, 9 inverse, 10 update

Bits 11:1 are cleared at START. The counters are cleared at START. The
capture starts exactly ``SETTLE + 2`` core cycles after the cycle in which
the ``drv_last`` beat moves, and the timeout counts core cycles from that
start.

Where requests meet
-------------------

- Requests are served one at a time, in order. A memory read after a memory
  write to the same address returns the new data.
- Memory access and parameter writes are refused while the engine runs, so
  the host and the engine never meet at a memory or a parameter.
- The working base is loaded at START and then moved only by acquire and
  tracking. A write of WINDOW_BASE during a run is refused, so it never
  meets a tracking update.
- A register read returns the value at the cycle the request is decoded. A
  counter that changes in that same cycle is read before the change. A
  request is decoded two core cycles after its header beat moves, and a
  memory write one cycle after its data beat. A STOP takes effect one cycle
  after it is decoded, and "STOP in the cycle of" below means that cycle.
- STOP and the end of a pass in the same cycle: the pass's result is kept
  (an update in progress always completes), and the engine then goes idle.
  An update that completes after STOP still counts in ITER_DONE. STOP during
  the final drive pass ends the run with STOPPED, not DONE. STOP in the cycle
  of a capture failure ends the run with STOPPED, and the failure is still
  counted. STOP in the cycle in which a timeout would strike ends the run
  with STOPPED, and no timeout is reported.
- A memory access or parameter write that meets the end of a run is either
  refused with BUSY, changing nothing, or done.
- STOP during acquire leaves WORK_BASE as it was at START.
- Acquire passes do not change PEAK or PEAK_VALUE. PEAK and PEAK_VALUE
  keep their values across START until the first correlation pass.
- A cap_clk reset and the end of a capture in the same cycle: the capture
  is taken as aborted.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized into
its own domain and into the other one. A reset reaches the logic through two
synchronizer stages, on assertion as on release. The logic is in reset from
the second edge of its clock that samples the pin low, and ``cfg_in_ready``,
``cfg_out_valid`` and ``drv_valid`` are low from then on. ``test_mode``
bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - core_rst_n
     - every core_clk register: sequencer (idle), registers (reset values), packet decoder, streams, counters, and the read side of the capture FIFOs; through its cap_clk copy also the capture flops and the write side of the FIFOs
     - memory contents
   * - cap_rst_n
     - capture flops, the write side of the FIFOs; through its core_clk copy the read side of the FIFOs and the capture in progress, which is aborted, counted and repeated after a new drive pass
     - every other phase, which finishes its pass, the drive output and the update included; registers; memories

A capture is aborted if the core_clk copy of cap_rst_n is active in any
cycle from the first cycle after the capture start, in which the capture
unit has left its idle state, to the capture's end. A reset that ends
earlier has no effect on it.

Minimum length: each reset pin must stay low for at least 16 core_clk
cycles and 8 cap_clk cycles, whichever is longer (16 ns with both clocks
running). This covers two synchronizer stages in each domain, the clock
gate's latch and one edge of every register under reset. Both clocks must
run during a reset. The first request may be presented in the first cycle
after the synchronized core reset ends, and is taken when
``cfg_in_ready`` is high.
