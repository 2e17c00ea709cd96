Runs
====

Every run that decided something, newest last. Timing is at the slow
corner (SS) in the func mode with ideal clocks, hold at the fast corner
(FF). No run has been routed, so overflow and DRC counts do not exist yet.
Records: ``synth_trial.rst`` (synthesis and sizing), ``placement.rst``
(placement runs 1 to 5), ``cts_trial.rst`` (first clock tree, failed).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold FF (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - synth-trial
     - dca8901
     - synthesis
     -
     -
     -
     -
     - 103,834
     - 12,976
   * - synth-l16
     - 7a6a64d
     - synthesis
     -
     -
     -
     -
     - 57,989
     - 7,304
   * - synth-l8
     - 27443d8
     - synthesis
     -
     -
     -
     -
     - 52,884
     - 6,614
   * - place-1
     - working tree of 7a6a64d
     - placement
     - +0.2 / 0
     - -12.3
     - not routed
     - not routed
     - 62,906
     - 8,718
   * - place-5
     - d33d62a (CI run in a fresh clone)
     - placement
     - +0.6 / 0
     - -12.1
     - not routed
     - not routed
     - 55,880
     - 7,837
   * - cts-1
     - d33d62a flow, place-5 database
     - clock tree, failed at legalization
     - -9.2 (trial session)
     - repaired to +10 before the failure
     - not routed
     - not routed
     - 4,762 hold buffers added
     -

The CI run of d33d62a in a fresh clone (``bash .ci/run`` with an empty
HOME) took 28 min 38 s and ended ``7 passed, 0 failed``. Its placed
figures equal those of place-5 to the last digit, and ``signoff --early``
on its placed database passed lock, placement, exceptions, constrained and
sdc.
