Release 1.4
===========

Release 1.4 adds revision C1 (``cso_revc1``) to the six levels of release
1.3. It is not complete.

Seven levels in one run
-----------------------

Run release-11 was ``make signoff THREADS=6 SIGNOFF_JOBS=2`` in one clean
clone of commit 48013a0, which holds revision C1's record at SIGNOFF PASS
(signoff-c1-4), placed beside the locked copies, with an empty home folder.
It started at 21:46:30 and built all seven levels one after the other, by
about 22:10. The clone's final DEFs, netlists and GDS of the six released
levels have exactly release-8's digests (runs record "Release 1.3"), and
revision C1's equal those of c1-stage-1:

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Level
     - ``6_final.def``
     - ``6_final.v``
     - ``6_final.gds``
   * - C1
     - ``b8be523399c74a49cc8e917c6577b410bc416a81ae0b953b9db13cd30e86947e``
     - ``8e7ca42f5c262ce78b382b3019db8574fad6d2cfec8e374ec0b3efce40859564``
     - ``19aca37c084b248691380ad0f842e496c3527f50a8709367648685338b5321ee``

The two lanes ran A, C and C1 in one and B, the derivative, B1 and A1 in
the other, each run with ``--record`` and followed by our own checks:

.. code-block:: text

   SIGNOFF PASS cso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cso_revb1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen_except: PASS signoff/cso_revb1.frozen.toml names 21 start cells
   spare_check: PASS 39 groups and 6 Rx flops, 555 cells, design cells within 22.5 um of a group (95th percentile 15.9 um), ...

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Sign-off run and our own checks
   * - Revision A (``cso``)
     - SIGNOFF PASS, own checks pass
     - 28 min
   * - Revision B (``cso_revb``)
     - SIGNOFF PASS, own checks pass
     - 28 min
   * - Compact derivative
     - SIGNOFF PASS, own checks pass
     - 22 min
   * - Revision C (``cso_revc``)
     - SIGNOFF PASS, own checks pass
     - 51 min
   * - Revision B1 (``cso_revb1``)
     - SIGNOFF PASS, own checks pass
     - 54 min
   * - Revision C1 (``cso_revc1``)
     - not finished, stopped before its verdict
     - about 39 min when stopped
   * - Revision A1 (``cso_reva1``)
     - not finished, stopped before its verdict
     - about 12 min when stopped

The runs were slower than release-8's (20 to 42 min a level), since the
builds overlapped the first two runs. At 23:50:45 the run was stopped by
hand, because revision C1's and A1's runs would not have ended before this
record had to be written. Revision C1 passed the same sign-off alone in
signoff-c1-4 (runs record "Revision C1"), but that was not in this clone.
Available memory fell to 10,303 MB of 48,330 MB at its lowest (21:56:01,
in the builds beside the first two runs), and the largest process held
11.4 GB. The ``--record`` runs wrote the figures that ``runs/signoff.csv``
already held.

Release bars
------------

The release bars of the seven levels have not run. The whole run of
``make signoff`` and then ``make release`` in one clone takes about five
hours on this machine, so both are still to do, and release 1.4 is not
complete.
