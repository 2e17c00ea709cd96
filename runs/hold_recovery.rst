Hold recovery
=============

The routed layout of release 1.0 carries 8,587 hold buffers (8,586
BUFx2 and one BUFx6f, 24 of the BUFx2 swapped to SLVT by the final stage).
Every one of them is put in a class by the stage that added it, the corner
whose miss asked for it and the path it sits on, and the hold
slack that each stage estimates is compared with the routed extraction, to set the
margins of the next flow.

Every figure below comes from the cached 1.0 build, read only, and from
runs in ``/var/cache/seymouria-dpd/exp/causes`` (4 threads on cores 8 to
11, at most 2.6 GB per session). The scripts are ``scripts/hold_causes.tcl``
and ``scripts/hold_causes.py``. Each timing session reads a database, then
``flow/setup.tcl`` and the mode's constraints, as the flow stages do. One
command runs every session in turn and writes the tables::

  BUILD10=/var/cache/seymouria-dpd/clean10/build \
    taskset -c 8-11 python3 scripts/hold_causes.py run OUT

It stops with exit 1 on a failed session and on any buffer that it cannot
classify. The class table is ``OUT/hold_causes.rst`` and
``OUT/hold_causes.csv`` (one row per buffer). The figures below were
first taken session by session and then repeated by one such run into
``/var/cache/seymouria-dpd/exp/causes/full`` (23 min 11 s, exit 0), which
gave the same tables. Column B of the prediction comes from one more call
of the ``predict`` step with the global-route margins of the func mode::

  python3 scripts/hold_causes.py predict OUT 21.5555 10.8205 67.4785 33.6395 12 18

Cause table
-----------

The stage of a buffer is read by comparing instance names between the
databases of consecutive stages. Its load is found by following its output
through buffers and inverters, since many chains pass an inverter before
their endpoint (the chains of 1,557 hold buffers end at an INVx1 input). Where that load is a timing endpoint, its hold slack is read
from one endpoint search per corner, and where it is a gate input, from the
worst hold path through the pin. The slack is read from what each repair
saw:

- The clock tree, shift-hold and global-route stages are timed on their own
  output database with their own hold buffers removed, with placement
  parasitics. The stitch database has no clock tree (its hold slacks read
  -12.3 ns with propagated clocks), and the shift-hold stage adds the
  scan_in buffers and the test mode balance chain ahead of its repair.
- The ECO sessions are timed on their input database with the extraction
  that they read (``eco/func_before.spef`` and ``eco/shift_before.spef``).

The corner is the one whose slack is below the stage margin, the worse one
if both are. The path class follows from the endpoint and the startpoint of
the worst path, in this order:

- A scan input (SI) launched by a flop is a scan hop. The launch flop is the
  flop that drives the chain of buffers. It is a hop under one leaf when
  both flops share the cell that drives their CLK net, between leaves when
  they sit in one tree, and between trees when one is below the core_clk mux
  and the other below the cap_clk mux.
- A path from a cap_lane port is a capture lane, and a path from any other
  port is a port input.
- A flop to flop path added by a shift session is a functional path timed
  in the shift mode.
- A path ending at a fakeram pin is a macro input, and everything else is
  other functional.

Note that the func mode times hold at the scan inputs. Holding scan_en at 0
does not disable the SI hold check of the SDFH flops, and the func timing of
the final layout lists 7,869 SI endpoints under 200 ps of hold slack at FF.
All three func repairs therefore padded scan hops.

========================  ====  ==========  ======  ========  =========  =====  ===  ====  ==============
Class                     cts   shift_hold  groute  eco_func  eco_shift  Total  SS   FF    Mode
========================  ====  ==========  ======  ========  =========  =====  ===  ====  ==============
(stage mode)              func  shift       func    func      shift
(margin, ps)              10    5           20      12        12
scan hop under one leaf   1     0           1273    0         0          1274   0    1274  func
scan hop between leaves   1429  1           2648    13        1          4092   0    4092  func and shift
scan hop between trees    0     467         0       0         115        582    63   519   shift
functional in shift mode  0     199         0       0         242        441    0    441   shift
macro input               958   0           709     34        0          1701   0    1701  func
port input                44    66          5       5         44         164    14   150   func and shift
capture lane              0     94          0       0         0          94     94   0     shift
other functional          83    0           155     1         0          239    0    239   func
Total                     2515  827         4790    53        402        8587   171  8416
========================  ====  ==========  ======  ========  =========  =====  ===  ====  ==============

The fast corner asked for 98% of the buffers. The slow corner asked only
for the capture lanes in the shift mode, 63 hops between the trees and 14
port inputs. For 489 buffers (469 of the global-route stage, 19 of the clock
tree stage, one of the ECO shift session) the reconstructed input shows no
slack below the margin at either corner. They are classed at their worse
corner. For the global-route stage this is expected, since this timing uses
placement parasitics where the stage used global routes and repaired in two
rounds.

Slack without the buffers
~~~~~~~~~~~~~~~~~~~~~~~~~

The three largest classes are the scan hops between leaves, the macro
inputs and the scan hops under one leaf. All 8,587 buffers were removed from
a copy of the final database in memory (``remove_buffers`` with the names
as separate words, checked against the change in the instance count) and
timed it with placement parasitics in each mode. The deficit is the stage
margin less this slack at the asking corner, per endpoint.

=======================  ======  ======  =========  ======  ======  ======
Class                    Stage   Corner  Endpoints  P10     Median  P90
=======================  ======  ======  =========  ======  ======  ======
scan hop between leaves  groute  FF      2,387      0.1     4.8     14.1
scan hop between leaves  cts     FF      887        1.6     12.9    30.7
macro input              groute  FF      572        4.8     15.5    27.3
macro input              cts     FF      562        1.6     10.4    18.9
scan hop under one leaf  groute  FF      1,271      0.7     2.6     4.2
=======================  ======  ======  =========  ======  ======  ======

Deficits in ps. The ECO rows are small (13 and 34 buffers) and are left out,
because their deficits from placement parasitics have no meaning against a
repair that read the routed extraction.

Three endpoints at the median of the largest stage of each class were
reported with ``report_checks -path_delay min -format
full_clock_expanded`` at FF in the func mode. The derate column is the part
of the slack lost to the 0.95 early derate on the launch clock and data
and to the 1.05 late derate on the capture clock, worked out from the
reported arrivals. The common path credit (CRPR) gives back the part that
falls on the shared clock path.

==============================================  ======  ====  =======  =====  ===========  ====  ======  =====
Endpoint (FF, func)                             Launch  Data  Capture  CRPR   Uncertainty  Hold  Derate  Slack
==============================================  ======  ====  =======  =====  ===========  ====  ======  =====
``u_transform.slot[0][27]/SI``                  166.5   31.8  179.0    -8.4   8.0          4.5   -19.0   15.2
``u_correlator.window[0][93]/SI``               175.8   30.7  200.4    -21.8  8.0          4.8   -20.4   15.2
``u_error.gain[7]/SI``                          169.7   27.9  189.7    -17.3  8.0          2.0   -19.4   15.2
``u_capture_ram0.macro/wd_in[22]``              176.0   58.0  181.3    -5.0   8.0          50.0  -20.9   -0.3
``u_capture_ram0.macro/wd_in[38]``              176.5   57.4  181.3    -5.0   8.0          50.0  -20.9   -0.4
``u_error_ram2.macro/wd_in[36]``                177.9   55.2  187.8    -12.2  8.0          50.0  -21.2   -0.5
``u_correlator.candidate[3]/SI``                175.2   30.4  199.8    -24.6  8.0          4.9   -20.3   17.4
``tgtm_rdata[89]/SI``                           175.9   30.2  200.3    -24.5  8.0          4.9   -20.4   17.4
``u_capture.gen_lane[1].fifo.entry[4][12]/SI``  67.9    30.4  78.5     -10.5  8.0          4.9   -8.9    17.4
==============================================  ======  ====  =======  =====  ===========  ====  ======  =====

All figures in ps. The rows are, in order, three scan hops between leaves,
three macro inputs and three scan hops under one leaf. The flop names drop
their ``$_DFF...`` suffix.

These paths give the causes:

- A hop under one leaf has the same clock at launch and capture, and the
  common path credit cancels the whole clock difference. What is left is
  the QN to SI delay of about 30 ps, less 8 ps of uncertainty and 5 ps of
  hold time, so every direct hop has about +17.4 ps at FF with placement
  parasitics. The 20 ps margin of the global-route stage is above that, so
  the stage put one buffer on nearly every short hop (1,273 buffers for
  1,271 endpoints).
- A hop between leaves keeps only the skew that the common path credit does
  not return. The typical hop sits near +15 ps, again below the 20 ps
  margin. The worst tenth are 14 ps (global-route stage) to 31 ps (clock
  tree stage) short.
- A macro input meets the 50 ps hold time of the fakeram view, which the
  10% early derate of the macros does not touch. Without buffers the write
  data pins sit at about -0.4 ps at FF, and both func margins add to that.

Hold cells
~~~~~~~~~~

Both cells were measured on the hold buffer ``hold19051``, which alone drives
the SI pin of ``errm_rdata[348]`` (SDFHx1, 0.5 fF of load with its wire),
with ``replace_cell`` and ``report_dcalc``. The delays below are the
library figures, and hold timing applies the 0.95 early derate on top.

====================  =========  =========  =========  =========
Cell                  SS rise    SS fall    FF rise    FF fall
====================  =========  =========  =========  =========
BUFx2_ASAP7_75t_R     22.7       26.2       11.4       11.9
HB4xp67_ASAP7_75t_R   71.0       95.7       35.4       42.9
====================  =========  =========  =========  =========

The prediction uses the derated rise figures: 21.6 and 10.8 ps for the
BUFx2, 67.5 and 33.6 ps for the HB4xp67, at SS and FF.

Predicted counts
~~~~~~~~~~~~~~~~

Each endpoint of the final database without its hold buffers needs
ceil(deficit / cell delay) cells at the corner and mode that need the most.
Scan hops get the HB4xp67, every other class the BUFx2. The scan hops are
counted for the new chain order rather than the old one:

- The 8,043 scan flops keep one hop each. With consecutive flops on one
  leaf, a chain changes leaf once per leaf (756 leaves) and changes tree at
  most once (16 chains), so 7,271 hops fall under one leaf.
- A hop under one leaf needs on average what the 3,483 such hops of 1.0
  need. A leaf change needs what the 2,337 hops of 1.0 between leaves of
  one parent need, and a tree crossing what the 166 hops between trees
  need.

As a check of the method, the same sum with the 1.0 cells and margins (20 ps
for func, 12 ps for shift) gives 9,576 buffers against the 8,587 that 1.0
carries. It overstates the total by 12%. Per class it lies between 22% under
(macro inputs) and 80% over (other functional), so the per-class figures
below are rough.

The count depends mostly on the scan-input margin. Every direct hop has
about +17.4 ps at FF, so a margin above that puts a delay cell on most
hops under one leaf, and a margin below it puts one on almost none. Three
sets of margins are given from the correlation below, each applied to
the placement slack of both modes:

- A, placement margins: 24 ps at scan inputs and 26 ps elsewhere (the
  larger of the two modes).
- B, global-route margins of the func mode: 12 ps at scan inputs and 18 ps
  elsewhere.
- C, global-route margins of both modes: 21 ps at scan inputs and 25 ps
  elsewhere, since the shift mode has the longer tail.

========================  =====  ============  =====  =====  =====
Class                     1.0    Method check  A      B      C
========================  =====  ============  =====  =====  =====
scan hop under one leaf   1,274  1,681         5,075  33     4,029
scan hop between leaves   4,092  4,607         594    38     514
scan hop between trees    582    532           24     22     23
functional in shift mode  441    637           1,514  685    1,401
macro input               1,701  1,319         1,602  1,161  1,505
port input                164    237           418    310    408
capture lane              94     134           163    145    162
other functional          239    429           512    343    469
Total                     8,587  9,576         9,902  2,737  8,511
========================  =====  ============  =====  =====  =====

The reorder removes almost all of the 4,674 buffers on hops between leaves
and between trees in each case. Under margins A and C the hops under one
leaf take their place, because 70% of them have less than 24 ps of slack.
The release limit of 4,293 buffers is met only under B, that is, if every
repair that sees a scan hop uses an estimate whose 99th percentile error
is below the +17.4 ps of a direct hop. Of the estimates measured here only
the global-route estimate in the func mode qualifies. Columns B and C
apply the global-route margins to placement slack, so they stand for a
flow whose hold repair runs on global routes and on the routed ECO.

Flow of release 1.1
-------------------

The causes give the changes. The stitch stage of 1.0 stays the input of
the clock tree stage, and the tree comes out as 1.0's. Inside the tree
stage, after its own fixes and before its hold repair,
``flow/scan_order.tcl`` orders the 16 chains again by the leaf buffer of
each flop, drives each scan_out pin from a buffer at the pin and writes the
chain file ``cts/scan_chains.txt``. Hold is then repaired by class of path
(``flow/hold.tcl``) in every stage that repairs it:

- Scan inputs get the delay cell HB4xp67_ASAP7_75t_R, lifted from the
  dont-use list by its exact name for that step only, as many as the
  deficit at the asking corner needs. The scan inputs have hundreds of ps
  of setup in both modes, and the step keeps 100 ps of it.
- A capture lane gets hold cells only on all nine bits alike, the smallest
  buffer (BUFx2_ASAP7_75t_R) in front of both capture flops of each bit, as
  many as the worst bit needs. The lane nets are kept from
  ``repair_timing -hold`` by set_dont_touch.
- Every other path keeps ``repair_timing -hold`` and its smallest buffer,
  the BUFx2_ASAP7_75t_R.
- The shift sessions (shift-hold stage and the ECO's shift session) first
  time the same database in the func mode at SS (``flow/func_guard.tcl``)
  and keep every net with less than 30 ps of func setup from their repair.
- The ECO stage ends with a func timing of its final parasitics at SS and
  FF (``flow/eco_check.tcl``) and fails below +7.3 ps of setup or below
  zero hold.

Margins of the new flow, each from the correlation below:

===========  ==========  ==========  =====  ==========================================
Stage        Mode        Scan input  Other  Reason
===========  ==========  ==========  =====  ==========================================
cts          func        10          10     placement estimate right at the median
shift_hold   shift       5           5      tail left to the ECO's shift session
groute       func        12          12     99th percentile of the global-route error
ECO          func/shift  12          12     route-3: 6.9 ps lost routing changed nets
===========  ==========  ==========  =====  ==========================================

With placement parasitics four endpoints in five are estimated within 3 ps
(scan inputs) and 9 ps (others) of the routed slack, but the 99th
percentile margin of 23 to 26 ps would put a delay cell on most direct
hops (column A). The clock tree and shift-hold stages therefore repair the
bulk only and leave the tail to the global-route repair and the ECO, which
read better parasitics. This is close to column B of the prediction.

The global-route stage first ran with 18 ps for the other endpoints (the
99th percentile of their error). ``repair_timing -hold`` applies its margin
to every endpoint, so it saw the direct scan hops (about 17 ps) as 2,834
endpoints to repair with BUFx2 cells, behind the delay cells of the 12 ps
scan step. That run (route-7) was stopped in its hold repair, and the stage
now uses 12 ps for every endpoint, leaving the tail of the other endpoints
to the ECO, which reads the routed extraction.

Gate before routing
-------------------

The new flow ran to the end of the shift-hold stage (run gate-11, build
``/var/cache/seymouria-dpd/build11``, whose stages up to the stitch stage
are copies of the cached 1.0 build, with equal input hashes; 8 threads on
cores 0 to 7). The tree stage took 5 min 40 s and the shift-hold stage
about 5 min. The three conditions were checked with the commands of ``make
gate REFERENCE=<1.0 build>``, run by hand beside the build:

- Clock tree: ``scripts/compare_tree.tcl`` against the 1.0 tree database
  reads ``COMPARE TREE PASS 950 clock cells and 9015 clock pins alike``
  (master, location and orientation of every clock cell, and the driver of
  every clock pin).
- Scan shift: the simulation of the shift-hold netlist with the new chain
  file reads ``SCAN SHIFT PASS 16 chains, 8043 flops`` (535 shift cycles).
- Hold cells by class, ``scripts/hold_classes.tcl`` on the shift-hold
  database against 1.0 at the same point:

=========================  ===========  ===============  ============
Class                      1.0 (cts,    gate-11 (cts,    Prediction,
                           shift_hold)  shift_hold)      whole flow
=========================  ===========  ===============  ============
scan hop under one leaf    1            1                33
scan hop between leaves    1,430        7                38
scan hop between trees     467          2                22
scan input from port       (in port)    5
functional in shift mode   199          243              685
macro input                958          1,030            1,161
port input                 110          91               310
capture lane               94           99               145
other functional           83           134              343
Total                      3,342        1,612            2,737
=========================  ===========  ===============  ============

The scan hops fall as predicted: 16 delay cells and one BUFx2 where 1.0
had 1,898 BUFx2. The chain order of the run has 7,256 hops under one leaf,
683 between leaves of one branch, 88 others and one crossing between the
trees (chain 14), against 3,483, 2,337, 2,207 and 169 for the 1.0 stitch.
The 36 falling-edge flops are at the head of chain 15, no chain ends on a
synchronizer's first stage, and the chains hold 502 or 503 flops. The tree
stage removed 62 cells that the new order left without loads, and placed
each scan_out buffer at its pin with 26 repeaters on the wires from the
tail flops. The other classes are within 10% of 1.0 at this point, as
expected with the same margins. The capture lanes take 3, 3, 3 and 2 cells
on every bit in the shift mode.

Routed build route-8
--------------------

Route-8 was the first routed layout of the 1.1 flow. ``make signoff`` ran in a fresh
clone of a4cca5e with an empty ``build/`` (8 threads on cores 8 to 14)
through the shift-hold stage, whose databases are those of gate-11. In the
global-route stage's hold repair it was stopped (the 18 ps margin, above),
and the same clone and build continued at 70a1998 with ``make signoff`` on
cores 0 to 7. Its ECO stage then failed its own closing check:

::

    ECO CHECK ss func setup -12.9 ps hold 29.8 ps
    FAIL ss func setup -12.9 ps under 7.3

The shift session had put two BUFx2 hold buffers on cfg_out_ready, 78 ps
at SS, on a path that the func session had left at its 30 ps setup margin
and so outside the 30 ps guard (15 nets were guarded). This is the miss of
route-5 again, now stopped by the stage instead of by sign-off. The guard
of the ECO's shift session is now 110 ps (13,759 nets), and the shift
session was run again by hand at 138d90f on the same func-session
database, whose code path the change does not touch. Its check passed
(``ECO CHECK ss func setup 30.0 ps hold 29.8 ps``, FF setup 206.7 ps and
hold 12.0 ps), and ``make signoff`` went on from the final stage. The single
``make signoff`` from an empty ``build/`` is route-10, below.

Stage by stage (hold cells added, from the stage logs; timing in ps with
the stage's own parasitics):

===============  ============  ==========  ==============  ==============
Stage            Wall time     Hold cells  Setup SS after  Hold FF after
===============  ============  ==========  ==============  ==============
cts              4 min 52 s    1,211       +0.7 (placed)   +8.9 (placed)
shift_hold       about 5 min   401         (shift)         +4.9 (shift)
groute           20 min 24 s   347         +25.0           +11.9
droute           28 min 17 s   0
ECO func         26 min 21 s   216         +30.0           +9.1
ECO shift        18 min 13 s   226         +30.0 (func)    +8.3 (shift)
===============  ============  ==========  ==============  ==============

Route-5, for comparison: global route 1 h 5 min 48 s, detailed route 27
min 27 s, ECO 27 min 44 s and 36 min 42 s.

Hold cells of route-8 by class and cell (``make hold-classes``), against
1.0 counted the same way (``scripts/hold_classes.tcl`` classes a cell by
its first load and the driver behind it, so its 1.0 split differs from the
cause table's, which follows the worst path):

=========================  ======  =======  ===================================
Class                      1.0     route-8  route-8 cells
=========================  ======  =======  ===================================
scan hop under one leaf    1,586   32       32 HB4xp67
scan hop between leaves    4,233   62       59 HB4xp67, 3 BUFx2
scan hop between trees     484     2        2 HB4xp67
scan input from port       27      6        6 HB4xp67
macro input                1,217   1,465    BUFx2
port input                 136     144      BUFx2
capture lane               94      99       BUFx2 (SLVT after the final stage)
functional                 810     591      BUFx2
Total                      8,587   2,401
=========================  ======  =======  ===================================

The scan classes fell from 6,330 to 102 cells. The macro inputs rose by
248: the 50 ps hold time of the fakeram view is met with BUFx2 cells,
and the global-route and ECO repairs now add them at 12 ps instead of 20
ps, so more of them come at the ECO (185) than before (26).

Sign-off of route-8
~~~~~~~~~~~~~~~~~~~

Every project step of ``make signoff`` that ran on route-8 passed: the
clock report, the capture report, the view checks (LEF, timing model within
0.00 ps at SS and FF, port slew), the placement targets, the scan shift
simulation of the final netlist with the new chain file (``SCAN SHIFT PASS
16 chains, 8043 flops``), the four-state reset check, and the bad cases
that ran before that make was stopped to free its cores (the reset, target,
clock report, lane walk, ECO check, tree comparison and scan shift cases,
each failing as expected). The sign-off run signoff-record-8 (``make
signoff-run SIGNOFF_FLAGS=--record`` in a fresh clone of b9dbe13 with a
copy of route-8's build, cores 8 to 14) failed two items:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst _72062_/B1 0.5412 ns (at most 0.32), _62602_/A1 0.3393 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail hold/shift/SS: -0.000618 ns (at least 0), cap_lane1_valid to u_capture.rise_valid[1]$_DFF_P_/D

- The slew: both pins hang on net21785, driven by a BUFx2 (wire21786) that
  the ECO's func session put on a long net. The shift session's func setup
  guard listed that net, and since the guard was set ahead of its
  repair_design it also kept the slew repair off it. The guard now holds
  around the hold repair only (7573672).
- The hold: the final stage swaps every cell of the lane paths to SLVT
  after the ECO, which had timed the lane hold cells as RVT (three BUFx2 on
  each bit of lane 1). Both ECO sessions now run the lane walk ahead of
  their hold repair, so that they time the lanes as signed off, and add
  lane cells in SLVT (7573672).

Everything else passed, with these figures (ps; 1.0 from signoff-release):

=====================================  ======================  ======================
Figure                                 1.0 (route-6)           route-8
=====================================  ======================  ======================
func setup SS / TT / FF                +7.3 / +136.9 / +207.2  +22.0 / +149.2 / +215.1
func hold SS / TT / FF                 +34.0 / +18.1 / +5.2    +29.8 / +18.3 / +12.0
shift setup SS                         +1,389.1                +1,395.3
shift hold SS / TT / FF                +21.9 / +18.1 / +5.2    -0.6 / +15.7 / +6.7
hold cells                             8,587                   2,401
cells without fill                     67,190                  60,917
cell area (um2)                        8,937.0                 8,473.6
utilization over the L, final          56.3%                   55.2%
SLVT cells                             2,909 (4.3%)            2,882 (4.7%)
scan_out transition at the pin, SS     688.3                   48.8
core_clk insertion SS / FF             341.8 / 233.8           334.8 / 232.9
core_clk register skew SS / FF         45.0 / 39.7             43.2 / 42.0
skew over registers and macros SS/FF   68.9 / 57.9             72.1 / 58.9
lane spread at SS, lanes 0 to 3        28.1, 15.4, 8.2, 21.9   13.2, 7.1, 6.3, 16.0
power (bench workload, TT)             131.9 mW                131.7 mW
IR drop, worst rail                    1.65%                   1.64% (VSS)
wire length (sign-off)                 649,867 um              642,037 um
global route / ECO wall time           65 min / 64 min         20 min / 45 min
=====================================  ======================  ======================

The skew over registers and macros rose by 3.2 ps at SS (limit 80): the
tree is 1.0's cell for cell, and the earliest macro clock (u_drive_ram3)
came about 10 ps earlier with the routing of the new layout, while the
latest register came 7 ps earlier. The register skew at FF rose by 2.3 ps
for the same reason. Route-5's ECO times are those of its record (27 min
44 s and 36 min 42 s).

Route-9
~~~~~~~

Route-9 is the ECO of 7573672 on route-8's stages up to the detailed
route, in the working build ``/var/cache/seymouria-dpd/build12``. Its tree
stage ran again after the change to ``flow/hold.tcl`` and gave a database
byte for byte route-8's, and the global-route and detailed-route databases
are route-8's copies, stamped by hand for the new input hashes.

- ECO func session: 21 delay cells and 195 BUFx2, as in route-8; the lane
  walk swapped the 135 lane-path cells to SLVT first. The shift session
  added one SLVT BUFx2 on every bit of the four lanes (36) and 225 others.
  Its check read ``ECO CHECK ss func setup 30.2 ps hold 29.8 ps`` and FF
  setup 206.5 ps, hold 12.0 ps. The final stage found nothing left to swap.
- Hold cells: 2,437.
- A sign-off run of the two items that route-8 failed (``signoff run
  --only slack,electrical``, out folder ``signoff/r9``) passed both:
  electrical 13 of 13 and slack 36 of 36. Func setup +21.9, +149.0 and
  +214.9 ps and hold +29.8, +18.3 and +12.0 ps at SS, TT and FF; shift
  hold +13.7, +16.2 and +5.9 ps.
- The views stage, the project checks and the whole sign-off run of
  route-9 were not run to their end; route-10, below, rebuilt the same ECO
  database from an empty ``build/`` and ran them all.

Release build route-10
----------------------

Route-10 is the layout of release 1.1. ``make signoff`` ran as one command
in a fresh clone of 82e2fdc with an empty ``build/`` (8 threads on cores 0
to 7) and took 2 h 59 min 48 s, with 16.0 GB in its largest process (the
ECO's shift session). Every stage from the clock tree to the ECO came out
byte for byte as the database of route-8 (tree, shift-hold, global and
detailed route) and of route-9 (ECO), compared with ``cmp``. The ECO check
read ``ECO CHECK ss func setup 30.2 ps hold 29.8 ps`` and ``ff func setup
206.5 ps hold 12.0 ps``, and the final stage's lane walk found nothing left
to swap.

Seven of the eight steps of ``make signoff`` passed: the clock report, the
capture report, the view checks (LEF, timing model within 0.00 ps at SS
and FF, port slew: ``PORT SLEW scan_out worst 48.8 ps at scan_out[6]
rise``, ``functional worst 184.7 ps at cfg_out_valid rise``), the
placement targets, the scan shift simulation of the final netlist with the
chain file of the tree stage (``SCAN SHIFT PASS 16 chains, 8043 flops``),
the four-state reset check and every bad case. Its sign-off run failed one
item, rebuilt, since ``handoff/`` still held the views of 1.0; every other
item passed. The views of route-10 were then committed to ``handoff/``
(16534ea), and the sign-off runs of the next section were made from the
same build.

Stage by stage (hold cells from ``make hold-classes``; wall time from the
stage's ``time.txt``):

===============  ============  ==========  ===========
Stage            Wall time     Hold cells  Peak memory
===============  ============  ==========  ===========
place            18 min 53 s               1.8 GB
cts              5 min 27 s    1,211       1.8 GB
shift_hold       (not timed)   401
groute           20 min 30 s   347         2.3 GB
droute           27 min 13 s   0           13.7 GB
ECO func         24 min 21 s   216         15.6 GB
ECO shift        21 min 31 s   262         16.0 GB
===============  ============  ==========  ===========

Hold cells of route-10 by class and cell (``make hold-classes``, counted as
for route-8 above):

=========================  ======  ========  ===================================
Class                      1.0     route-10  route-10 cells
=========================  ======  ========  ===================================
scan hop under one leaf    1,586   32        32 HB4xp67
scan hop between leaves    4,233   62        59 HB4xp67, 3 BUFx2
scan hop between trees     484     2         2 HB4xp67
scan input from port       27      6         6 HB4xp67
macro input                1,217   1,465     BUFx2
port input                 136     144       BUFx2
capture lane               94      135       BUFx2 SLVT, 4 a bit (3 on lane 3)
functional                 810     591       BUFx2
Total                      8,587   2,437
=========================  ======  ========  ===================================

The capture lanes have 36 cells more than in route-8: the ECO's shift
session times the lanes with the SLVT cells of the final stage and adds one
SLVT BUFx2 on each of the 36 bits, the same on every bit of a lane.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of the release run signoff-release-10 on route-10 and of the
project's reports of route-10, against release 1.0 (signoff-release and
the reports of route-6); ps unless stated:

=====================================  ======================  ======================
Figure                                 1.0 (route-6)           1.1 (route-10)
=====================================  ======================  ======================
hold cells                             8,587                   2,437
scan_out transition at the pin, SS     688.3                   48.8
worst functional output, same          (not judged)            184.7
func setup SS / TT / FF                +7.3 / +136.9 / +207.2  +21.9 / +149.0 / +214.9
func hold SS / TT / FF                 +34.0 / +18.1 / +5.2    +29.8 / +18.3 / +12.0
shift setup SS                         +1,389.1                +1,377.7
shift hold SS / TT / FF                +21.9 / +18.1 / +5.2    +13.7 / +16.2 / +5.9
cells without fill                     67,190                  60,955
cell area (um2)                        8,937.0                 8,476.4
utilization over the L, final          56.3%                   55.2%
SLVT cells                             2,909 (4.3%)            2,918 (4.8%)
core_clk insertion SS / FF             341.8 / 233.8           334.8 / 232.9
core_clk register skew SS / FF         45.0 / 39.7             43.2 / 42.0
skew over registers and macros SS/FF   68.9 / 57.9             72.0 / 58.9
cap_clk insertion SS                   140.0                   137.8
lane spread at SS, lanes 0 to 3        28.1, 15.4, 8.2, 21.9   12.0, 6.9, 6.9, 22.5
lane spread at FF, lanes 0 to 3        14.0, 8.8, 5.5, 10.0    6.9, 5.2, 4.7, 20.2
port register skew, core_clk, SS       14.2                    13.6
clock pin slew, TT                     33.9                    35.6
power (bench workload, TT)             131.9 mW                131.8 mW
IR drop, worst rail                    1.65%                   1.64% (VSS)
wire length (sign-off)                 649,867 um              641,961 um
excepted endpoints (sign-off)          880                     540
make signoff wall time                 3 h 38 min 51 s         2 h 59 min 48 s
global route / ECO wall time           65 min / 64 min         21 min / 46 min
=====================================  ======================  ======================

What got worse, and why:

- Skew over registers and macros (+3.1 ps at SS, +1.0 at FF) and the
  register skew at FF (+2.3 ps): the tree is 1.0's cell for cell; with the
  new routing the earliest macro clock (u_drive_ram3) comes 10.1 ps
  earlier at SS and the latest register 7.0 ps earlier.
- Lane 3 (+0.6 ps at SS, +10.2 ps at FF): the valid bit sets the spread in
  both releases. The lane cells of 1.1 sit between the capture gates and
  the flops, so the input buffer of cap_lane3_valid drives the valid's
  whole net, 11.6 fF at FF against 5.2 fF in 1.0, where a hold buffer
  split it after the input buffer. At FF the falling-edge flop sees the
  valid 20.2 ps after the earliest data bit (8.7 ps in 1.0). Read from a
  report_checks of the two paths in each final database with its SPEF.
- Clock pin slew at TT (+1.7 ps): the worst pin is the same flop
  (u_drive.entry_data[1][53]) on the same leaf net of 15 sinks, whose
  routed wire is 37.8 um against 37.1 um; the nets above it were not
  compared.
- Hold slack at SS (func -4.2 ps, shift -8.2 ps) and shift setup at SS
  (-11.4 ps): the repairs ask for their margins at FF, where hold binds,
  and 1.0's 6,150 more hold cells gave SS hold slack that no limit asked
  for. The shift setup path (core_rst_n to a falling-edge capture flop)
  keeps more than 1.3 ns.
- SLVT share (+0.5 points): 9 more SLVT cells among 6,235 fewer cells.

Margin correlation
------------------

The final database was timed in each mode three ways: with placement
parasitics (``estimate_parasitics -placement``), with the sign-off SPEF
(``views/seymouria_dpd.spef``, one corner a session) and with a fresh
``global_route`` on the copy in memory followed by ``estimate_parasitics
-global_routing``. The router skips every net that already has wires, so
the wires and guides of the copy are dropped first, and 68,723 nets are
routed again (3 min 30 s a session). Each session lists
every hold endpoint under 200 ps at each corner. The tables give the
estimate less the routed slack, in ps, for the endpoints with less than
40 ps of routed hold slack. A positive figure means the estimate is
optimistic.

Placement estimate:

=====  ======  ==========  =========  =====  =====  ======  =====  =====
Mode   Corner  Group       Endpoints  P1     P10    Median  P90    P99
=====  ======  ==========  =========  =====  =====  ======  =====  =====
func   FF      scan input  7,467      -18.6  -2.2   0.2     3.2    22.1
func   FF      other       3,689      -19.3  -8.9   0.0     9.1    25.8
func   SS      scan input  4          4.7    6.8    15.0    19.2   19.8
shift  FF      scan input  7,551      -18.6  -2.2   0.2     3.9    23.2
shift  FF      other       3,778      -19.2  -8.7   0.0     12.1   25.8
shift  SS      scan input  53         -36.6  -33.5  -29.1   -25.2  18.7
shift  SS      other       23         -43.3  -42.2  -29.8   -27.8  -27.7
=====  ======  ==========  =========  =====  =====  ======  =====  =====

Global-route estimate:

=====  ======  ==========  =========  =====  =====  ======  =====  =====
Mode   Corner  Group       Endpoints  P1     P10    Median  P90    P99
=====  ======  ==========  =========  =====  =====  ======  =====  =====
func   FF      scan input  7,467      -9.7   -1.3   0.8     2.7    11.5
func   FF      other       3,689      -13.3  -2.6   1.4     7.5    17.9
func   SS      scan input  4          -1.1   -0.4   5.6     11.2   11.7
shift  FF      scan input  7,551      -10.5  -1.7   0.8     3.9    20.1
shift  FF      other       3,778      -10.5  -4.6   1.3     9.7    24.1
shift  SS      scan input  53         -35.3  -30.9  -23.2   -20.8  20.4
shift  SS      other       23         -42.4  -41.4  -23.5   -21.8  -20.4
=====  ======  ==========  =========  =====  =====  ======  =====  =====

No func endpoint other than a scan input has less than 40 ps of routed hold
slack at SS, and in the shift mode at SS the placement estimate is
pessimistic by about 29 ps. The fast corner sets every margin. A margin that
covers the 99th percentile is the 99th percentile rounded up:

===============================  ===========  =================  ===========  ===========  =============
Stage                            Mode         Parasitics         Scan input   Other        Margin of 1.0
===============================  ===========  =================  ===========  ===========  =============
cts                              func         placement          23           26           10
shift_hold                       shift        placement          24           26           5
groute                           func         global route       12           18           20
(shift repair on global routes)  shift        global route       21           25
ECO sessions                     func, shift  routed extraction  not derived  not derived  12
===============================  ===========  =================  ===========  ===========  =============

The placement estimate is right at the median but misses a tail of long
hops by more than 20 ps, so its 99th percentile margin is larger than the
intrinsic slack of a short hop. The global-route estimate halves that tail
at the scan inputs in the func mode. In the shift mode its tail stays near
20 ps at FF, and the cause was not looked into. The ECO sessions read the extraction of their input,
and their error comes only from the routing of the changed nets, which this
comparison does not cover.

Not checked
-----------

- A first global-route session left the wires in place. The router then
  routed no net and the parasitics step read the guides kept in the
  database, with EST-0026 warnings of missing routes on the scan enable
  tree. Its figures were dropped, and the session now stops when no net
  gets a route. That stop has not been seen to fail.
- Hold slack at SS under 40 ps is rare (4 func and 76 shift endpoints), so
  the SS rows say little.
- The prediction reuses the 1.0 placement and its slack without buffers. It
  assumes the new chain order leaves the per-hop slack of each kind as in
  1.0, and it does not model the buffers that a later stage adds on top of
  an earlier one.
- Deficits of the ECO classes were not compared against the routed
  extraction, and no slack parts were taken for classes other than the
  three largest.
- The stage inputs of the clock tree, shift-hold and global-route stages are
  reconstructed by removing each stage's own buffers from its output. The
  setup repair of those stages, and the second round of the global-route
  stage, are not undone.

Bad inputs, each seen to fail: ``classify`` on a copy of the run with the
ECO shift session's gate-input file emptied exits 1 with 251 buffers
unclassified, and a removal step on the stitch database (no hold buffers)
stops with an error before any timing.

Runs
~~~~

==================================  ===========  ===========
Session                             Wall time    Peak memory
==================================  ===========  ===========
names and structure, 8 databases    13 s         (not taken)
clock tree stage input, func        1 min 43 s   1.5 GB
shift-hold stage input, shift       2 min 10 s   1.6 GB
global-route stage input, func      57 s         1.5 GB
ECO func input, routed SPEF         1 min 21 s   2.0 GB
ECO shift input, routed SPEF        2 min 49 s   2.1 GB
final without buffers, func         50 s         1.7 GB
final without buffers, shift        1 min 16 s   1.8 GB
placement estimate, per mode        45 to 52 s   1.7 GB
sign-off SPEF, per mode and corner  63 to 116 s  1.8 GB
global route, per mode              3 min 30 s   2.6 GB
==================================  ===========  ===========
