Release 1.3
===========

Release 1.3 adds revision C to the five released levels. Its first run,
release-8, signed off all six levels in one ``make signoff``, in a clean
clone of commit f0773a2 placed beside the locked copies, with an empty home
folder. The release bars of all six levels (``make release``, release-9)
failed at every level on the lock check alone, because revision C1's newly
locked limits were not yet copied. With the copy committed, the bars ran
again in a clean clone of acb217d (release-10 and release-10b) and every
level gave SIGNOFF PASS, so release 1.3 is complete.

Six levels in one run
---------------------

``make signoff THREADS=6 SIGNOFF_JOBS=2`` (release-8) synthesized both
netlists, built the six layouts one after the other and signed them off in
two lanes, A, C and A1 in one and B, the derivative and B1 in the other,
each run with ``--record`` and followed by our own checks. It took
1 h 45 min 23 s, from 05:10:43 to 06:56:06.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off run and our own checks
   * - Revision A (``cso``)
     - SIGNOFF PASS, own checks and their faults pass
     - 20 min
   * - Revision B (``cso_revb``)
     - SIGNOFF PASS, own checks and floorplan check pass
     - 20 min
   * - Compact derivative
     - SIGNOFF PASS, own checks and floorplan checks pass
     - 20 min
   * - Revision C (``cso_revc``)
     - SIGNOFF PASS, own checks, spare check and floorplan checks pass
     - 42 min
   * - Revision A1 (``cso_reva1``)
     - SIGNOFF PASS, own checks, change list and frozen table pass
     - 39 min
   * - Revision B1 (``cso_revb1``)
     - SIGNOFF PASS, own checks, change list and frozen table pass
     - 41 min

.. code-block:: text

   SIGNOFF PASS cso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revb1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_reva1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen_except: PASS signoff/cso_revb1.frozen.toml names 21 start cells
   frozen_except: PASS signoff/cso_reva1.frozen.toml names 24 start cells
   spare_check: PASS 39 groups and 6 Rx flops, 555 cells, design cells within 22.5 um of a group (95th percentile 15.9 um), neighbours within 28.1 um, 6_final.def (0 s)

The machine's available memory, sampled every 30 s, fell to 11,421 MB of
48,330 MB at its lowest (05:15:43, in the first round), so the peak use was
about 37 GB, and the largest single process held 12.0 GB. Every level's
``--record`` wrote the figures that ``runs/signoff.csv`` already held, so
the file is unchanged.

Digests
-------

SHA-256 of the final DEFs, netlists and GDS that release-8 built. The five
released levels' equal release-6's and release-4's (runs record "Release
1.2"), and revision C's equal those of revc-6, which signoff-revc-3 signed
off.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Level
     - ``6_final.def``
     - ``6_final.v``
     - ``6_final.gds``
   * - A
     - ``935f3d429cc8b3dae552453d7c55be7ba5edf350b08010c0728b1cfc5c2a9a0d``
     - ``9e6a66491ad5bf4419b94e69cae75139431d478584185ac79dfa63640af6a168``
     - ``ef1fa56c9fca386d0f97687e7241001fc045826707bee315e6f6c77a551bdb07``
   * - B
     - ``cfc35e066d75266c55e627dd813581601233c08a2f85b8440eb5436564fa04f9``
     - ``801653b1924985275d105a296f3795280824863c2a437e937b535ca50fc256d5``
     - ``e882b7c206e2ad2a05f7d97749fced72084cc1fd66095653c56224c44ba39915``
   * - Compact
     - ``9a51fa79d2f5ee5a8bfa37549a8e37f48e4cbffa14cde7fa822bdb736b28f820``
     - ``1253e728fbc8c0b3e6c58d68e7acb204e0b1b0d6bb383599c3f63b13c184f179``
     - ``97fafafe65d8d6088d88477493350ee9b58bb875fcafff55d17b4a33fd750602``
   * - A1
     - ``672df48473a4aeb1fa66c817785b55fd5308f541b5ff91ebb659714df44435d2``
     - ``f5d56075bdf70d9795de6d6cad280d1e6b014b2c93f2d72a110f8a53fe11d7e4``
     - ``874ed336c574e9d776a1d6117520159e4eaa2775872ff7ded5ae28c2c19b1732``
   * - B1
     - ``f9bdd2b8d22de81557117d10e9348349be2d70ed23f709efa480d622037bc48c``
     - ``517a24ffb04ea8403b3fb55ea03abbf2972da4977e20d7a4f9125010ac5c5031``
     - ``a68ed43cb3230b06f5b7d3aafebba77d905662ef99d8673c3817b64733ff1165``
   * - C
     - ``a9fa787efa43ec480d9f6a807163ded4eb5051ec625191b1741aef0ebd17abd0``
     - ``f144f982e37c3db05e50367d813873233cd63b5f2a85fc3f79aae5e96e21b7af``
     - ``c556dff93b48862938e215067b153da236abde32b998dc214817e46e5ebc3dca``

Hand-off views
--------------

``make handoff handoff-check`` in the same clone (handoff-6), beside the
sign-off runs of revision C and B1, built and read back the views of all
six levels in 269 s, with a peak resident set of 961 MB: 57 items passed and
none failed. The largest gap between a model and the flow was 0.83 ps
(revision C, ``scan_out[13:0]``, max at SS), and revision C's views hold its
spare list and decap count.

Release bars
------------

Run release-9 was ``make release THREADS=6 SIGNOFF_JOBS=2`` in one clean
clone of commit 3b59514 (the design of f0773a2 with the latency records
corrected) beside the locked copies, with an empty home folder. It built
all six levels one after the other and then ran the release bars in two
lanes. The clone's 18 final DEFs, netlists and GDS have exactly the
digests in the table above.

Every level failed one check, the lock, and passed the rest:

.. code-block:: text

   SIGNOFF FAIL cso_revb (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cso (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cso_compact (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cso_revc (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cso_reva1 (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cso_revb1 (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

The lock check's item names the cause:

.. code-block:: text

   files: 1 of 13 locked files are missing or changed: signoff/cso_revc1.limits.toml

Revision C1's limits had been locked after commit 3b59514 and were not yet
copied into the project. The copy is committed now, unchanged. The bars
did not fail on the pending row ``latency_after_drop``, and no other check
failed. The bars have not run again with the copy in place, so release 1.3
is still not complete.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Report written
   * - A (``cso``)
     - FAIL, lock only
     - 09:46
   * - B (``cso_revb``)
     - FAIL, lock only
     - 09:44
   * - Compact (``cso_compact``)
     - FAIL, lock only
     - 10:09
   * - C (``cso_revc``)
     - FAIL, lock only
     - 10:26
   * - A1 (``cso_reva1``)
     - FAIL, lock only
     - 10:52
   * - B1 (``cso_revb1``)
     - FAIL, lock only
     - 11:05

The run started at 09:16 and took 1 h 49 min 13 s, builds included. The
machine's available memory, sampled every 30 s, fell to 16,722 MB of
48,330 MB at its lowest (31,607 MB in use), and the largest process held
10.6 GB.

Release bars with the lock copy
-------------------------------

Run release-10 was ``make release THREADS=6 SIGNOFF_JOBS=2`` in one clean
clone of commit acb217d, which holds the copy of revision C1's limits and
no configuration of level ``cso_revc1``, placed beside the locked copies,
with an empty home folder. It built the six levels one after the other from
18:37 to about 18:50, and the clone's 18 final DEFs, netlists and GDS have
exactly release-8's digests (table above). It then ran the release bars in
two lanes:

.. code-block:: text

   SIGNOFF PASS cso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_reva1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_revb1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make[1]: *** [Makefile:456: release-run-cso_revb] Killed

Revision B's run did not fail a check. It was killed by the kernel when
the machine ran out of memory at 18:53, three minutes into the bars. Other
work ran beside the release lanes then (a sign-off run of revision C1, the
seed runs of ``make c1-seeds`` in both simulators and two ECO stages), and
available memory fell to 1,717 MB of 48,330 MB. That sign-off run was
killed too. The cause was ours, too many runs at once, and no input of the
release was at fault. Revision B's bars ran again in the same clone once
the other five had ended, with nothing but revision C1's sign-off beside
them (release-10b):

.. code-block:: text

   SIGNOFF PASS cso_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release-10b took 26 min 2 s, from 20:30:28 to 20:56:30. Beside revision
C1's sign-off run, available memory fell to 9,694 MB at its lowest and the
largest process held 10.1 GB.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Report written
   * - A (``cso``)
     - SIGNOFF PASS
     - 19:15 (release-10)
   * - B (``cso_revb``)
     - SIGNOFF PASS
     - 20:56 (release-10b)
   * - Compact (``cso_compact``)
     - SIGNOFF PASS
     - 19:37 (release-10)
   * - C (``cso_revc``)
     - SIGNOFF PASS
     - 19:43 (release-10)
   * - A1 (``cso_reva1``)
     - SIGNOFF PASS
     - 20:25 (release-10)
   * - B1 (``cso_revb1``)
     - SIGNOFF PASS
     - 20:29 (release-10)

Release-10 took 1 h 52 min 33 s, from 18:37:01 to 20:29:34, builds
included. With the other work beside it, the machine's available memory
fell to 1,717 MB at its lowest (18:53:01), and the largest process held
10.7 GB. That figure is not the release's own peak, which release-9 gives
alone (31.6 GB in use). No bar failed on the pending row
``latency_after_drop``.
