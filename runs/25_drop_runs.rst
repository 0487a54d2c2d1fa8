Drop runs
=========

Revision C1's read side now meets the latency rule behind runs of dropped
packets. Its layout from these sources has not yet been signed off.

Cause
-----

Behind two or three dropped 9,217-byte packets that queued while
``tx_out_ready`` was low, the packet behind them left past the rule. The
read side skipped one dropped packet a cycle, and only once its record had
come. The step over a drop read the first row of the packet after it, which
behind a run was itself dropped, so that read staged a row that was never
sent, and the last skip's read of the short packet's row could fall on a
write slot. The same step over looked only at the second and third packets
after the head, which is the cause of the second case behind short packets
(``drop_behind_short``).

Fix
---

``eco/drop_runs.patch`` applies after ``eco/latency_after_drop.patch`` to
revision C1's copy of the sources:

* The store keeps a drop queue of three entries, pushed on the first beat
  that the ingress cuts, with the start of the packet after each cut packet
  once it starts. The ingress stores 144 beats of a packet before it cuts
  it, so the 511 beats in use hold at most three. The RTL checks of the
  bench assert that a push never finds the queue full.
* A run of cut packets at the head is skipped in one cycle once the packet
  after the run has started, and the pointer goes straight to that start.
* The step over reads the first row of the packet after the oldest run
  behind the head, wherever the run lies in the queue.
* Records of dropped packets are counted as they arrive and never queued,
  so the record in a bank always belongs to the next packet that is sent.
  The start queue's head now skips both lanes' arrivals in one cycle, which
  the early skip made reachable.
* Both rows ahead, one beat and two, are formed before the late choice
  between them.

The bench, through the same patch, counts a packet against the rule only
while ``tx_out_ready`` was high at every edge from the one that took its
last beat in, as the interface states the rule. The latency test gained
twelve cases behind two and three drops, and ``drop_runs`` sweeps one to
three drops behind every packet length from 64 to 1,024 bytes in steps of
64, with ``tx_out_ready`` rising at the short packet's last beat or one or
two edges earlier, in both write phases.

Runs
----

drop-runs-1 (``make c1-directed-before``, Verilator, on revision C's sources
with the first fix, the bench of c05bc88): both directed tests fail on the
latency rule, as they must:

::

    drop_runs: FAIL Tx out: packet 380 took 13 cycles, limit 11
    drop_behind_short: FAIL Tx out: packet 13 took 12 cycles, limit 11
    c1_directed_before: PASS every run fails on the latency rule without the drop queue

The bench stops at its first failure, so the figures of the other cases on
those sources were not taken.

drop-runs-2 (``make c1-directed`` at c05bc88): both tests pass in the
simulator, with 11 cycles as the largest latency of a packet not queued
behind another:

::

    drop_runs: largest latency 434 cycles, 11 for packets not queued behind another, 99170 passthrough checks
    BENCH PASS
    FIGURE latency_cycles 11

Verilator gives the same, and the target ends with:

::

    c1_directed: PASS drop_runs drop_behind_short in both simulators

On an earlier state of the patch, before the rows ahead were formed early,
Verilator ran the ten sign-off tests and the functional ECO's three tests
and the latency test at seeds 1 to 60, and all 250 runs passed, with the
latency figure at 11. That run (drop-scratch-1) used the bench without the
new cases and is not repeated on the current sources.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Before the drop queue (drop-runs-1)
     - Revision C1 (drop-runs-2)
   * - ``drop_runs``
     - Fails, 13 cycles at the first miss
     - Passes in both simulators, 11 cycles
   * - ``drop_behind_short``
     - Fails, 12 cycles
     - Passes in both simulators

Layout
------

Revision C1 is laid out afresh with revision C's settings, since the drop
queue adds registers and a new next state to the read side that no metal
change could carry. Synthesis of the fixed sources gave 59,802 cells and
11,103 registers (area 20,626.5 um2), with an estimated 15 ps to spare on
the macro address. The first layout run (drop-layout-1, on the state before
the rows ahead were formed early) stopped at global route by the flow's
own rule:

::

    Error: route.tcl, 54 global route misses timing by too much to route: setup -37.2 ps, hold 16.0 ps

Its worst paths were the Tx reset path to ``tx_out_valid`` (-37.2 ps),
the Rx reset path to ``rx_out_sideband`` (-30.6 ps) and the macro address
(-17.3 ps, from ``done_valid`` through the start queue's comparison). Revision
C's own run beside it read -19.6 ps and -0.6 ps there. The second run
(drop-layout-2) placed 64,426 cells at 52.4% with +59.4 ps of setup at
placement, and +10.4 ps on ``tx_clk`` and +21.6 ps on ``rx_clk`` at global
route. Routed, with decap and hold repaired on extracted wires, it reads:

::

    worst setup slack rx_clk at slow: 77.8 ps
    worst setup slack tx_clk at slow: 17.0 ps
    worst hold slack tx_clk at fast: 16.0 ps
    cells: 76365, registers 11247, taps 3025, macros 12, fill 176466
    router violations: 0

Its final DEF, netlist and GDS have the digests ``b1dccffcae422ba6...``,
``a32c02b9700ef15c...`` and ``8f6b5ef24d36fc3f...`` (first 16 hex digits
of each SHA-256). The spares and decap are placed as in revision C (555
spare cells in 39 groups and 3 Rx pairs, 21,443 decap cells, picture
``cso_revc1_spares.png``).

.. image:: cso_revc1_spares.png
   :width: 500

Its placed layout (``make LEVEL=cso_revc1 layout-picture``):

.. image:: cso_revc1_place.png
   :width: 500

Not done
--------

* A sign-off run of this layout (signoff-c1-5, ``-j 12``, started at 12:47)
  had passed lock, placement, size, structure, grid, design, macros,
  crossings, equiv, parasitics, electrical, slack, corners, frozen, lvs and
  rtl by 13:14, and was ended by the stop before its bench, coverage,
  mutants, DRC and power checks finished. There is no verdict, so revision
  C1 is not signed off. The groups that finished:

  ::

      PASS  lock         3 of 3 items passed, 0 s
      PASS  placement    4 of 4 items passed, 79 s
      PASS  size         2 of 2 items passed, 90 s
      PASS  structure    7 of 7 items passed, 116 s
      PASS  grid         7 of 7 items passed, 119 s
      PASS  design       14 of 14 items passed, 206 s
      PASS  macros       11 of 11 items passed, 228 s
      PASS  crossings    5 of 5 items passed, 261 s
      PASS  equiv        6 of 6 items passed, 313 s
      PASS  parasitics   3 of 3 items passed, 356 s
      PASS  electrical   13 of 13 items passed, 358 s
      PASS  slack        45 of 45 items passed, 384 s
      PASS  corners      11 of 11 items passed, 398 s
      PASS  frozen       3 of 3 items passed, 456 s
      PASS  lvs          7 of 7 items passed, 609 s
      PASS  rtl          7 of 7 items passed, 893 s

* Our own checks on its routed netlist, its hand-off views and ``make
  c1-seeds`` on these sources have not run.
* The second and third cases were not run on the RTL of A, B and the
  derivative.

This layout was later signed off with our own checks and seed runs
(signoff-c1-6, c1-seeds-3), and was then replaced by the layout of the
sources that also meet the fourth case (runs record "Packets between drop
runs").
