Release 1.0.1
=============

Release 1.0.1 corrects the hand-off views of both revisions and leaves both
layouts as released. We ran it in a clean clone of commit 165bfd9 placed
beside the locked copies, with an empty home folder and four threads (run
release-3, 19 min 46 s). It checked the lock, rebuilt revision A to GDS from
the RTL, ran revision B's ECO, built both hand-off sets, read them back, and
showed the read-back failing on its bad inputs:

.. code-block:: text

   signoff lock && make gds eco THREADS=4 && make handoff handoff-check THREADS=4
   make handoff-check-faults THREADS=4

``make signoff`` was not run again, because no input of either layout
changed between e8a01de and 165bfd9. The RTL, the constraints, the limits
and every script of the floorplan, placement, clock-tree, routing and ECO
stages are the same. Two files that the layouts do not read changed: the
GDS stream now writes no time stamps, so that a rebuild gives the same GDS
digest, and the hand-off scripts.

Lock
----

The clone stood beside the locked copies, so the lock check judged every
locked file this time, the compact derivative's limits among them.

.. code-block:: text

   pass files: 0 of 9 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Digests
-------

SHA-256 of each level's final DEF, routed netlist and GDS in release-3.
They equal those of a rebuild of 814a3fe on this machine (``make gds eco``,
run build-1), and the two DEF digests equal those known for a clean clone of
814a3fe, so both layouts are release-1's. The GDS digests are new, because
release-1's GDS carried time stamps, and two streams of the same DEF now
give the same bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - File
     - Revision A
     - Revision B
   * - ``6_final.def``
     - ``935f3d429cc8b3dae552453d7c55be7ba5edf350b08010c0728b1cfc5c2a9a0d``
     - ``cfc35e066d75266c55e627dd813581601233c08a2f85b8440eb5436564fa04f9``
   * - ``6_final.v``
     - ``9e6a66491ad5bf4419b94e69cae75139431d478584185ac79dfa63640af6a168``
     - ``801653b1924985275d105a296f3795280824863c2a437e937b535ca50fc256d5``
   * - ``6_final.gds``
     - ``ef1fa56c9fca386d0f97687e7241001fc045826707bee315e6f6c77a551bdb07``
     - ``e882b7c206e2ad2a05f7d97749fced72084cc1fd66095653c56224c44ba39915``

Read-back
---------

Every check of ``make handoff-check`` passed on both revisions, and
``make handoff-check-faults`` saw the check fail on each bad input:

.. code-block:: text

   check_handoff: Revision A abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.49 ps (tx_clk to tx_out_valid, max at SS)
   PASS timing_shift: 8 rows at SS, TT, FF, largest gap 0.80 ps (scan_out[13:0], max, tx_clk at SS)
   check_handoff: Revision B abstract, 6 passed, 0 failed
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.70 ps (tx_clk to tx_out_valid, max at SS)
   PASS timing_shift: 8 rows at SS, TT, FF, largest gap 0.80 ps (scan_out[13:0], max, tx_clk at SS)

   FAIL pin_shapes: 2427 signal pins, 1 unlike the layout's, such as tx_in_data[5] (M7 2.600 151.130 2.632 151.200 against M7 1.600 151.130 1.632 151.200)
   FAIL tx_clk to tx_out_valid, max at SS: model 474.52, flow 472.03, 2.49 ps apart
   FAIL tx_rst_n setup, falling, against the bound at SS: model 324.68, flow 543.41, 218.73 ps apart
   handoff_check_faults: PASS the check fails on a moved pin, a moved arc and the models without the bound

The tables of both revisions are in the runs record "Hand-off read-back as
a make target".

Not run
-------

The whole sign-off command and ``make release`` were not run for this
release, because the layouts did not change. The power figure corrected in
the record "Frozen RTL sign-off" was read again from the sign-off command's
power check alone on revision A's rebuilt layout (run power-a1, 112.35 mW).
