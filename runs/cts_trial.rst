First clock tree trial
======================

Run ``cts-1``: ``flow/cts.tcl`` on a copy of the place-5 database, 4
threads, 5 min 56 s, 1.6 GB. The run failed, and no tree database was
written.

What the script does: it moves the two clock muxes next to their clock
pins, buffers the scan_clk branch, disconnects the 20 fakeram clock pins,
builds the trees, hangs the macro pins back on the register tree, reads the
SDC again with the tree built, and repairs setup and hold.

The tool's own lines::

    [INFO CTS-0011]  Clock net "core_root_clk" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "core_root_clk_regs" for registers has 3546 sinks.
    [ERROR DPL-0036] Detailed placement failed.

Figures read in the trial session, with both corners loaded and placement
parasitics, so they are not report figures:

.. list-table::
   :header-rows: 1

   * - item
     - result
     - specification
   * - core_clk insertion, worst register
     - 544 ps
     - 350 ps
   * - core_clk skew (setup)
     - 343 ps
     - 80 ps
   * - clock gate clock pins
     - 211 ps
     -
   * - cap_clk latency
     - 142 to 179 ps
     - 350 ps
   * - worst macro hang
     - u_capture_ram1 on a net 230 um away, hold -213 ps at its inputs
     - 30 ps lead
   * - setup after repair
     - -9.2 ps (7 endpoints)
     -
   * - hold buffers
     - 4,762
     -

Diagnosis:

- The tree builder put the six clock gates on a separate tree, so the
  gated branches arrive about 330 ps before the 3,546 ungated registers.
  That is the skew, and the register tree is seven levels deep.
- The macro pins were hung by estimated arrival only, without regard to
  distance, so some took long wires and arrived late. Hold repair then
  filled the macro channels with buffers, and the last legalization could
  not place ten of them.

Next run: hang each macro on a tree net whose driver lies within about
40 um of its clock pin (or give it a leaf buffer of its own), and balance
the gated branches against the register tree (a hand-built trunk with
``-clk_nets``, or a larger clustering diameter). ``scripts/clock_report.tcl``
then gives insertion, skew and the per-lane capture figures at SS and FF,
each corner in a session of its own. It failed as it should on the placed
database without a tree (insertion 37,510 ps, lane spreads 113 to 256 ps).
Its fault script (``tests/faults/clock_report_bad.sh``) has not been run.
