Release 1.2
===========

Release 1.2 adds revisions A1 and B1, the functional ECO that cuts the
largest packet to 9,216 bytes, to the three released levels. It was built
and signed off in a clean clone of commit 7f6efad placed beside the locked
copies, with an empty home folder.

``make signoff-eco THREADS=6 SIGNOFF_JOBS=2`` (release-6) rebuilt revisions A
and B to GDS from the RTL, applied the patch, synthesized the patched
sources, ran the ECO stage for both levels and then the whole sign-off
command on A1 and B1 side by side, each with ``--record``. It took 82 min 49
s, from 20:45:39 to 22:08:28. The compact derivative was built in the same
clone beside it (``make LEVEL=cso_compact route gds``, 11 min 5 s), and
``make handoff handoff-check`` of every level ran beside it too (handoff-5,
13 min 45 s). The machine's available memory fell to 7,971 MB of 48,330 MB
at its lowest, while the compact build ran beside both sign-off runs, so
the peak use was about 40 GB. With the two sign-off runs alone it stayed at
13,902 MB or more (about 34 GB used).

Verdicts
--------

.. code-block:: text

   release-6, make signoff-eco, cso_reva1
   PASS  frozen       6 of 6 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  rtl          7 of 7 items passed, 3652 s
   PASS  mutants      2 of 2 items passed, 4196 s
   SIGNOFF PASS cso_reva1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   release-6, make signoff-eco, cso_revb1
   PASS  frozen       6 of 6 items passed, 450 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  rtl          7 of 7 items passed, 2623 s
   PASS  mutants      2 of 2 items passed, 3904 s
   SIGNOFF PASS cso_revb1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed in both runs (3 of 3 items). Setup at SS was +25.8 ps
on A1 and +22.4 ps on B1, hold at FF +5.0 ps on both, the drop 1.88% and
1.89% on the worse rail, and the power 112.3 and 112.5 mW (estimates).

Both levels' figures went into ``runs/signoff.csv``. Coverage (99.7% of
lines, 98.6% of branches) and mutants (28 of 30, 18 of 20) of the patched
sources equal release 1.1's, and the four survivors are the same four as in
runs record "Mutants", so the patch added none.

Our own checks
--------------

In release-6 both levels' own checks ran side by side in one folder, since
the own-checks folder that the Makefile set for an ECO level was
overwritten by the checks' own default, and B1's scan shift looked for
revision B's scan chains, which revision B never writes. A1's checks passed
and B1's scan shift failed with no chains found. Both faults are fixed at
08ddca1, and the checks ran again in the same clone with the fixed settings
given on make's command line (release-6b, ``make LEVEL=cso_reva1 own-checks
OWN_DIR=build/own-checks-cso_reva1 SCAN_CHAINS=build/cso/scan_chains.txt``,
and the same for B1):

.. code-block:: text

   revision A1
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (2 s)
   fourstate: PASS RTL 0 unknown in 576 Tx and 543 Rx cycles, 1_synth 0 unknown in 576 Tx and 543 Rx cycles, 6_final 0 unknown in 576 Tx and 543 Rx cycles (5 s)
   slvt_share: PASS 1_synth.v 13.9% of 59097 cells, 6_final.v 10.1% of 72467 cells, limit 25% (6 s)
   check_floorplan: 42 passed, 0 failed
   frozen_except: PASS signoff/cso_reva1.frozen.toml names 24 start cells

   revision B1
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (4 s)
   fourstate: PASS RTL 0 unknown in 576 Tx and 543 Rx cycles, 1_synth 0 unknown in 576 Tx and 543 Rx cycles, 6_final 0 unknown in 576 Tx and 543 Rx cycles (6 s)
   slvt_share: PASS 1_synth.v 13.9% of 59097 cells, 6_final.v 10.2% of 72471 cells, limit 25% (7 s)
   check_floorplan: 42 passed, 0 failed
   frozen_except: PASS signoff/cso_revb1.frozen.toml names 21 start cells

The floorplan checks and the frozen tables' checks are those of release-6
itself. In release-6 the ECO levels' two runs also made the patched
sources and their synthesis at the same time. Both made the same files,
and the layouts match the work tree's byte for byte, but the Makefile now
makes them once before the runs go side by side (9902a28).

Hand-off
--------

``make handoff handoff-check THREADS=3`` (handoff-5) built the views of all
five levels in the clone and read them back:

.. code-block:: text

   check_handoff: Revision A abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.49 ps (tx_clk to tx_out_valid, max at SS)
   check_handoff: Revision B abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.70 ps (tx_clk to tx_out_valid, max at SS)
   check_handoff: cso_compact abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.82 ps (tx_clk to tx_out_valid, max at SS)
   check_handoff: cso_reva1 abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.49 ps (tx_clk to tx_out_valid, max at SS)
   check_handoff: cso_revb1 abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.71 ps (tx_clk to tx_out_valid, max at SS)

Each shift-mode table passed with a largest gap of 0.80 to 0.83 ps. The ECO
levels' hand-off folders hold their change lists (``eco_changes.txt``).

Digests
-------

SHA-256 in release-6 (A, B, A1, B1) and of the compact build beside it.
Revision A's, revision B's and the compact derivative's equal release-4's.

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

CI alone
--------

``.ci/run`` in a clean clone of commit 08ddca1, with an empty home folder
and nothing else running on the machine (run ci-alone-1), was green:

.. code-block:: text

   largest_packet: pass
   touch build/cso/signoff-early-revb/pass
   CI finished in 26 min 39 s

That is over the 20 minutes that CI aims at. The functional ECO added the
patched bench's Verilator build and two early sign-off runs, and CI runs
five early runs in all (A, B, the derivative, A1 and B1), two targets at a
time. An earlier run of the same checks at 980d75c, with sign-off runs
beside it, took 31 min 4 s.

Release bars
------------

``make release-eco THREADS=6 SIGNOFF_JOBS=2`` (release-7) then ran the
sign-off command's release bars on both ECO levels in the same clone,
against the figures that release-6 recorded there, from 22:40:10 to
23:49:25 (69 min 15 s), with nothing else running:

.. code-block:: text

   SIGNOFF PASS cso_revb1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cso_reva1: 30 passed; not applicable: antenna, rebuilt, levels, faults


Not run
-------

* ``make signoff`` of all five levels. Revisions A, B and the derivative
  were rebuilt byte for byte but not signed off again in this release, since
  release-4 signed off the same layouts and nothing of theirs changed.
* The release bars of A, B and the derivative (release-5 ran them on the
  same layouts).
* ``make release`` of all five levels as one run.
