Revision B ECO
==============

Revision B takes revision A's routed layout (route-3, layout commit
52ee29f) and changes it by ``flow/eco.tcl`` under revision B's constraints.
Five rounds (eco-r1 to eco-r5) were run on route-3, each from the same
start database and each to a routed, filled layout in about four minutes
on eight threads. The fifth is the script of commit 477ca59, which ``make
eco`` then built again in build/cso_revb as eco-1, with the same figures
to the cell, and again at 8bce5fe to the same final DEF, byte for byte.

Before
------

Revision A's layout under revision B's constraints, in the flow's timing at
SS (report ``7_eco_start_paths.rpt``):

.. code-block:: text

   tx_rst_n (in)                         280.7
   load_slew7362/Y (BUFx6f_ASAP7_75t_SL)  309.2   (29.7, 100.4) um
   _071847_/Y (OA222x2_ASAP7_75t_SL)      365.5   (51.3, 122.0) um, the synchronizer's mux
   rebuffer6209/Y (INVx4_ASAP7_75t_SL)    416.6   (20.0, 89.6) um
   port_buffer7079/Y (BUFx4_ASAP7_75t_R)  489.7   (19.8, 3.0) um
   tx_out_valid                           -28.4   slack (VIOLATED)

The reset ran 20 um east and 22 um north to the synchronizer's output mux
and back again before it turned south to the handshake pins. The Rx reset
to the sideband exits met with 4.5 ps while the exits were still on the
middle third, and carried a 41 ps hold cell that only the synchronizer's
own reset pins need. ``tx_out_ready`` met its 470 ps budget with 55.1 ps.

Rounds
------

Slack in ps at SS in the flow's timing of each routed result, and the
instance count of ``tests/eco_changes.py`` against route-3's 75,501
instances:

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 10 22

   * - Round
     - What it added
     - ``tx_out_valid``
     - ``tx_out_abort``
     - Sideband
     - Changed
   * - 1
     - Exits moved, port buffers and sideband gates under them, repair
       with no limit on its moves
     - -23.3
     - -22.9
     - +19.8
     - 3,085 (4.08%), fails
   * - 2
     - Mux copy beside ``tx_rst_n``, SLVT reset port buffers, repair
       limited to a few cells and no down-sizing
     - +14.4
     - +9.3
     - +7.6
     - 616 (0.81%)
   * - 3
     - Buffers follow their moved loads
     - +14.6
     - +9.7
     - +7.5
     - 634 (0.83%)
   * - 4
     - Rx mux reads the reset ahead of the hold cell
     - +14.2
     - +9.1
     - +56.1
     - 628 (0.83%)
   * - 5 (eco-1)
     - Repair at a 20 ps setup margin
     - +21.2
     - +18.8
     - +56.1
     - 658 (0.87%)

Round 1 resized 1,663 cells and added 146 buffers to gain 5 ps, because the
unrestricted repair also recovered area and swapped thresholds across the
die, and it left both handshake paths failing, since no repair moves a
mux back onto the path. Round 2's sign-off timing (``--only
slack,electrical,clocks,frozen``) passed with +5.5 ps on ``rx_rst_n`` to
``rx_out_sideband[9]``. The last buffer before the moved sideband gates
still stood 70 um away and drove them with a 103 ps slew, which round 3
cured and round 4 then outgrew. In round 4 the handshake paths were the
worst, and since route-3's sign-off read the reset path 11 ps slower than
the flow, round 5 asked the repair for 20 ps.

After
-----

Worst setup slack at SS, in ps, for each group of paths that revision B's
budgets touch:

.. list-table::
   :header-rows: 1

   * - Path
     - Revision A, its budgets (route-3)
     - Revision A, revision B's budgets
     - Revision B (eco-1)
   * - Tx out data and counters
     - +313.3
     - +218.3
     - +218.3
   * - ``tx_rst_n`` to ``tx_out_valid``
     - +66.6
     - -28.4
     - +21.2
   * - ``tx_rst_n`` to ``tx_out_abort``
     - +64.3
     - -30.7
     - +18.8
   * - ``tx_out_ready``
     - +150.1
     - +55.1
     - +55.2
   * - ``tx_in_ready``
     - +74.6
     - +74.6
     - +57.8
   * - Rx out data
     - +299.3
     - +249.3
     - +193.8
   * - ``rx_rst_n`` to ``rx_out_sideband``
     - +54.5
     - +4.5
     - +56.1

``tx_in_ready`` lost 17 ps because the pin buffer of ``tx_rst_n`` now also
drives the mux copy. Its budget is unchanged and it keeps 57.8 ps.

The whole sign-off command ran on eco-1 under ``signoff/cso_revb.toml``
(run signoff-revb-1, 36 minutes on eight cores). Every check but one
passed: 29 passed, antenna, rebuilt, levels and faults had nothing to
judge, and record failed only because ``runs/signoff.csv`` had no row for
revision B yet, which a run with ``--record`` writes. ``make signoff`` in a
clean clone of e8a01de (release-1) then rebuilt eco-1 to the same figures
and recorded them, with SIGNOFF PASS at both levels.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 491 s
           note: pins: frozen.except allows 560 changes
   PASS  slack        45 of 45 items passed, 401 s
   PASS  drc          3 of 3 items passed, 2014 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cso_revb: run once with --record, and commit it
   SIGNOFF FAIL cso_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Sign-off's slack in ps, by mode and corner, against route-3 under revision
A's budgets (signoff-3):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3, revision A
     - signoff-revb-1, revision B
   * - Setup, func SS
     - +25.8
     - +21.3 (``tx_rst_n`` to ``tx_out_abort``)
   * - ``tx_rst_n`` to ``tx_out_valid``, func SS
     - met under 395 ps
     - +23.9
   * - ``rx_rst_n`` to ``rx_out_sideband``, func SS
     - met under 450 ps
     - +50.8
   * - Hold, FF (both modes)
     - +4.5
     - +5.0
   * - Clock skew, port skew
     - 26.7, 14.2
     - 26.7, 14.2
   * - Drop, VDD and VSS (estimate)
     - 1.50%, 1.89%
     - 1.50%, 1.89%
   * - Power, workload at TT (estimate)
     - 112.4 mW
     - 112.5 mW

What the ECO changed
--------------------

The sign-off command's frozen check compared eco-1 with route-3's DEF and
found no change to the ports, the logic (sizes, buffers and one copy of a
gate aside), the clock trees, the outline, the pins but the 560 exits, or
their order. Its figures and those of ``tests/eco_changes.py``, which the
hand-off carries, are:

.. list-table::
   :header-rows: 1

   * - Instances
     - frozen check (signoff-revb-1)
     - ``eco_changes`` (eco-1)
   * - Added
     - 6
     - 6 (mux and inverter copies, 4 hold and repair buffers)
   * - Removed
     - 0
     - 0
   * - Resized
     - 64
     - 64 (50 reset port buffers to SLVT, 14 in repair)
   * - Moved
     - 643
     - 588
   * - Nets rerouted
     - 1,653
     - not counted
   * - Share of 75,501 instances
     -
     - 658, 0.87% (limit 3%)

The two counts of moved cells differ by 55, the cells that were both
resized and moved (48 sideband port buffers among them), which the script
counts once, as resized. Fill cells are left out of both: the ECO
removes them and places them again (297,761 before, 297,729 after).

Our own checks pass on eco-1's routed netlist: scan shift through all 16
chains (11,036 flops), the four-state run with no unknown control output on
the RTL and the routed netlist, SLVT share 10.2% of 72,470 cells, the
floorplan check with the exits on the eastern third (41 items passed, the
utilization printed and not judged on a routed layout), and the count
above.

.. image:: cso_final.png
   :width: 45%

.. image:: cso_revb_final.png
   :width: 45%

Revision A's routed layout (left) and revision B's (right), M6 and M7
shown. The exits' wires leave the north edge at its eastern third in
revision B.

What went unchecked
-------------------

The repair and the slacks above rest on the flow's extraction with one set
of rules for both corners. Only the sign-off figures use the per-corner
extraction.
