Release 1.1
===========

Release 1.1 adds the compact derivative to both revisions. It was signed
off from clean clones of commit b084c12 placed beside the locked copies,
each with an empty home folder.

``make signoff THREADS=6`` (release-4) rebuilt all three levels to GDS from
the RTL, the ECO of revision B included, ran the whole sign-off command on
each with ``--record``, and ran our own checks on each routed netlist. It
took 188 min 58 s. ``make release THREADS=4`` (release-5) ran the release
bars on all three levels in a second clean clone of the same commit, against
the figures of ``runs/signoff.csv`` as committed there (release-1 for both
revisions, signoff-compact-1 for the derivative). It took 258 min 44 s. The two
ran side by side to fit the time we had, so each ran slower than it would
alone, and release-5 compared its figures with the committed records rather
than with release-4's, which were the same byte for byte.

Verdicts
--------

.. code-block:: text

   release-4, make signoff
   LOCK PASS
   SIGNOFF PASS cso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release-5, make release
   LOCK PASS
   SIGNOFF PASS cso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks
--------------

.. code-block:: text

   revision A
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (3 s)
   fourstate: PASS RTL 0 unknown in 590 Tx and 556 Rx cycles, 1_synth 0 unknown in 590 Tx and 556 Rx cycles, 3_place 0 unknown in 590 Tx and 556 Rx cycles (4 s)
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 10.1% of 72464 cells, limit 25% (6 s)
   scan_shift_faults: PASS bench fails on crossed (chain 2 75 wrong 0 unknown, chain 9 75 wrong 0 unknown), broken (chain 5 0 wrong 150 unknown) (8 s)
   fourstate_faults: PASS bench fails on the RTL without the drop counter reset, 590 samples unknown (0 s)

   revision B
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (3 s)
   fourstate: PASS RTL 0 unknown in 590 Tx and 556 Rx cycles, 6_final 0 unknown in 590 Tx and 556 Rx cycles (2 s)
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 10.2% of 72470 cells, limit 25% (8 s)
   check_floorplan: 42 passed, 0 failed
   eco_changes: 658 of 75,501 instances changed (0.87%): 6 added, 0 removed, 64 resized, 588 moved; fill 297,761 before, 297,729 after; limit 3%

   compact derivative
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (3 s)
   fourstate: PASS RTL 0 unknown in 590 Tx and 556 Rx cycles, 1_synth 0 unknown in 590 Tx and 556 Rx cycles, 6_final 0 unknown in 590 Tx and 556 Rx cycles (6 s)
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 17.3% of 71926 cells, limit 25% (8 s)
   check_floorplan: 43 passed, 0 failed            (placed, utilization 61.5%, aspect 1.530, die 30,628 um2)
   check_floorplan: 42 passed, 0 failed            (routed)

Digests
-------

SHA-256 of each level's final DEF, routed netlist and GDS in release-4.
Revision A's and revision B's equal release-3's, so the new level scripts
rebuilt both layouts byte for byte. The derivative's DEF equals that of
compact-3.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - File
     - Revision A
     - Revision B
     - Compact derivative
   * - ``6_final.def``
     - ``935f3d429cc8b3dae552453d7c55be7ba5edf350b08010c0728b1cfc5c2a9a0d``
     - ``cfc35e066d75266c55e627dd813581601233c08a2f85b8440eb5436564fa04f9``
     - ``9a51fa79d2f5ee5a8bfa37549a8e37f48e4cbffa14cde7fa822bdb736b28f820``
   * - ``6_final.v``
     - ``9e6a66491ad5bf4419b94e69cae75139431d478584185ac79dfa63640af6a168``
     - ``801653b1924985275d105a296f3795280824863c2a437e937b535ca50fc256d5``
     - ``1253e728fbc8c0b3e6c58d68e7acb204e0b1b0d6bb383599c3f63b13c184f179``
   * - ``6_final.gds``
     - ``ef1fa56c9fca386d0f97687e7241001fc045826707bee315e6f6c77a551bdb07``
     - ``e882b7c206e2ad2a05f7d97749fced72084cc1fd66095653c56224c44ba39915``
     - ``97fafafe65d8d6088d88477493350ee9b58bb875fcafff55d17b4a33fd750602``

Figures
-------

Release-4's ``--record`` runs wrote ``runs/signoff.csv`` again byte for byte
as committed, so every recorded figure of revision A and revision B equals
release-1's and every one of the derivative equals signoff-compact-1's. The
README's table gives the main ones.

Not checked
-----------

The DRC deck ran on 74 of 368 windows in each revision and on 66 of 330 in
the derivative, as the command draws them. Hand-off views were not built in
these two runs; ``make handoff`` and ``make handoff-check`` of the
derivative ran on compact-3 (handoff-4, largest gap 0.83 ps).
