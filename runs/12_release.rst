Release 1.0 sign-off
====================

Release 1.0 was signed off from a clean clone of commit e8a01de, with an
empty home folder, in two steps on six cores. ``make signoff THREADS=6``
(release-1) synthesized the frozen RTL, built revision A to GDS, ran the
ECO for revision B, ran the whole sign-off command on each level with
``--record``, and ran our own checks on each routed netlist. It took 100
min 24 s. ``make release THREADS=6`` (release-2) then ran the command's
release bars on both levels against the figures that release-1 had
recorded.

Both final DEFs are byte for byte those of route-3 and eco-1, and
release-1's ``runs/signoff.csv`` equals signoff-3's rows for revision A,
figure for figure. The lock check had nothing to compare with in a clone
without the locked copies, and says so.

Verdicts
--------

.. code-block:: text

   release-1
   SIGNOFF PASS cso: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   release-2 (83 min 34 s), with --release, record compared with release-1
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cso: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cso_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Our own checks
--------------

.. code-block:: text

   revision A
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (3 s)
   fourstate: PASS RTL 0 unknown in 590 Tx and 556 Rx cycles, 1_synth 0 unknown in 590 Tx and 556 Rx cycles, 3_place 0 unknown in 590 Tx and 556 Rx cycles (4 s)
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 10.1% of 72464 cells, limit 25% (5 s)
   scan_shift_faults: PASS bench fails on crossed (chain 2 75 wrong 0 unknown, chain 9 75 wrong 0 unknown), broken (chain 5 0 wrong 150 unknown) (5 s)
   fourstate_faults: PASS bench fails on the RTL without the drop counter reset, 590 samples unknown (1 s)
   slvt_share_faults: PASS fails on slvt_heavy.v SLVT 40.0% of 10 cells, slvt_garbled.v line 26: cannot read '@'

   revision B
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (2 s)
   fourstate: PASS RTL 0 unknown in 590 Tx and 556 Rx cycles, 6_final 0 unknown in 590 Tx and 556 Rx cycles (2 s)
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 10.2% of 72470 cells, limit 25% (3 s)
   check_floorplan: 41 passed, 0 failed
   eco_changes: 658 of 75,501 instances changed (0.87%): 6 added, 0 removed, 64 resized, 588 moved; fill 297,761 before, 297,729 after; limit 3%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (release-1)
     - Revision A
     - Revision B
   * - Setup, func SS
     - +25.8 ps
     - +21.3 ps
   * - Hold, FF, both modes
     - +4.5 ps
     - +5.0 ps
   * - Clock skew, port skew
     - 26.7 ps, 14.2 ps
     - 26.7 ps, 14.2 ps
   * - Drop, VDD and VSS (estimate)
     - 1.50%, 1.89%
     - 1.50%, 1.89%
   * - Power (estimate)
     - 112.4 mW
     - 112.5 mW
   * - Die area
     - 34,080 um2 (goal at most 34,100)
     - 34,080 um2
   * - DRC beyond stock classes
     - 0, on 74 of 368 windows
     - 0, on 74 of 368 windows
   * - Frozen against route-3
     - n/a
     - 0 changes; 6 added, 64 resized, 643 moved, 1,653 nets rerouted
   * - Coverage, lines and branches
     - 99.7%, 98.6%
     - 99.7%, 98.6%
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Not checked
-----------

The DRC deck ran on 74 of the 368 windows of each die, as the command
draws them. The macros' typical-only views make timing through them, the
power and the drop estimates. The four mutant survivors stay survivors in
the command's count (runs record "Mutants").
