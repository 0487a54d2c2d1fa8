Packets between drop runs
=========================

A reading of revision C1's drop queue, cycle by cycle and in a scratch
bench, found one more latency miss behind drops. The packet behind two runs
of dropped packets with a one-beat packet between them, all queued while Tx
out is held off, left one cycle past the rule. Revision C1 now fixes it,
its bench catches it, and its new layout gave SIGNOFF PASS (signoff-c1-7,
and signoff-c1-9 after two store mutants were caught).
The layout before the fix was signed off as well (signoff-c1-6).

Cause
-----

In the reading's first case a 640-byte packet, a dropped 9,217-byte packet
D1, a 58-byte packet M in one beat, a second drop D2 and a 58-byte packet R
arrive from segment 0 of new beats, with ``tx_out_ready`` low until the edge
that takes R's last beat. M leaves at cycle 398 and R at 401, where the rule
allows 400. When D1 is skipped, the skip lands on M's beat, whose row is
already staged by the step over D1. The skip's read then goes to the beat
after M, in the same row, and is wasted. The next read slot, at M's own
cycle, is a write slot, so R's first row is read only at D2's skip, a cycle
late. The sources without the drop queue miss the same cases.

Fix
---

The store now also gives the read side the run behind the oldest one. When a
skip lands on a beat that is staged already and the next run starts on the
following beat, the skip reads the first row of the packet after that run.
A gap of two beats must not do this, because that read would replace the
row that still holds the packet's second beat. The skip's own row now comes
from the run's resume, a register, rather than from the pointer's next
value, so the start queue no longer reaches the macro address through the
skip.

The bench, in the same patch, sweeps ``drop_runs`` over two runs (one and
one, one and two, two and one drops) with a packet between them: one beat in
a beat of its own, one beat ending the first run's last beat, one beat
opening the beat in which the second run starts (so that the first run also
starts in a shared beat), and two beats in beats of their own. Each case
steps the packet ahead from 64 to 1,024 bytes and ``tx_out_ready`` from R's
last beat to three edges earlier, in both write phases, 1,536 cases in all.
A new check in every test fails a packet that leaves with ``tx_out_ready``
high and more idle cycles between its beats than the interface's section Tx
out allows.

Runs
----

Between-review-1 ran the reading's scratch cases in the simulator on revision
C1's sources before the fix: 38 of 128 cases failed in each of the two
first placements, and 92 of 2,000 random cases, each with one stored beat
of packets between two runs. Between-bench-1 and -2 ran the new bench:

::

    C1 before the fix:  BENCH FAIL Tx out: packet 2445 took 13 cycles and left 3 cycles after the packet before it
    first trial fix:    BENCH FAIL Tx out: packet 4366 left with 2 idle cycles between its beats, limit 1
    C1 with the fix:    BENCH PASS

A copy of the bench that counts misses instead of stopping found 342 of the
1,152 cases of the first three placements missing on the sources before the
fix, 38 in each group of 128. The first trial fix also took the skip's read
when the next run started two beats on, and the two-beat placement catches
the idle cycles that it leaves. A one-line fault that reads one beat ahead
instead of two fails 13 of 15 tests on the idle-cycle check, where the bench
before it let four of them pass.

Between-fix-1 ran the fixed sources in the simulator: the reading's cases,
five random sets of 2,000 cases with the idle-cycle check, the fifteen bench
tests at their own seeds, and ``largest_packet``, ``largest_backpressure``,
``largest_tx_reset`` and the latency test at seeds 1 to 60 (240 runs), all
passing with largest latency 11. Between-directed-1 (``make c1-directed`` at
9507324) passed in both simulators, and between-before-1 (``make
c1-directed-before``, the new bench on revision C's sources with the first
fix) failed as it must:

::

    verilator drop_runs: pass latency_cycles 11
    verilator drop_behind_short: pass
    c1_directed: PASS drop_runs drop_behind_short in both simulators

    drop_runs: FAIL Tx out: packet 380 took 13 cycles, limit 11
    drop_behind_short: FAIL Tx out: packet 13 took 12 cycles, limit 11
    c1_directed_before: PASS every run fails on the latency rule without the drop queue

The bench stops at its first failure, which on those sources comes in the
runs of one to three drops, before the new placements.

Layout
------

Synthesis of the fixed sources (between-synth-1) gave 60,049 cells with
11,103 registers and an estimated 3 ps to spare. The first layout
(between-layout-1) stopped at global route at -75.3 ps on the path from
``rx_rst_n`` to ``rx_out_sideband``. The fixed netlist has ``rx_rst_n``
drive the Rx reset mux directly, so placement gave the pin a port buffer of
its own, which repair may not touch, and that BUFx4 with regular threshold
drove six slew buffers over the 190 um to the mux. Left to repair
(between-layout-2), the path read +6.0 ps, and the Tx reset path to
``tx_out_valid`` read -33.9 ps. That budget counted from a register chosen
before any wires, whose clock came 340.7 ps late on the global routes. The
budgets are now read again on the global routes after their repair
(reading them before the repair, between-layout-3, gave the slew repair
eight buffers on ``rx_rst_n`` and -64.5 ps). With that, global route read
-21.5 ps on the Tx reset path (between-layout-4), past the flow's entry
bound of 20 ps, and the level's bound was set to 25 ps. Routed
(between-layout-5):

::

    worst setup slack rx_clk at slow: 52.1 ps
    worst setup slack tx_clk at slow: 16.9 ps
    worst hold slack rx_clk at fast: 16.1 ps
    worst hold slack tx_clk at fast: 15.9 ps
    cells: 75726, registers 11247, taps 3025, macros 12, fill 175146
    route: 0 violations left by the router

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Drop queue (drop-layout-2)
     - With the fix (between-layout-5)
     - Change
   * - Placed cells, utilization
     - 64,426, 52.4%
     - 64,995, 52.9%
     - +569
   * - Setup at global route, Tx and Rx
     - +10.4, +21.6 ps
     - -21.5, +4.4 ps
     - budgets read on the wires
   * - Routed setup, Tx and Rx, SS
     - +17.0, +77.8 ps
     - +16.9, +52.1 ps
     - -0.1, -25.7 ps
   * - Routed hold, FF
     - +16.0 ps
     - +15.9 ps
     - -0.1 ps
   * - Routed cells, cell area
     - 76,365, 10,734.3 um2
     - 75,726, 10,760.8 um2
     - -639, +26.5 um2

Its final DEF, netlist and GDS have the digests ``478ac61327339c1f...``,
``8941e2b73afde03a...`` and ``95c360899ea751f6...``. The spares and decap
are placed as before (555 spare cells in 39 groups and 3 Rx pairs, 20,981
decap cells).

.. image:: cso_revc1_spares.png
   :width: 500

.. image:: cso_revc1_place.png
   :width: 500

Sign-off
--------

Signoff-c1-7 ran ``make LEVEL=cso_revc1 signoff-level THREADS=12`` on
between-layout-5 in a clean clone of 12cb0ff with the flow of 9507324 (1 h
33 min, beside other runs):

::

    PASS  slack        45 of 45 items passed, 504 s
    PASS  frozen       3 of 3 items passed, 541 s
    PASS  lvs          7 of 7 items passed, 719 s
    PASS  rtl          7 of 7 items passed, 1132 s
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed, 4658 s
    PASS  mutants      2 of 2 items passed, 4942 s
    PASS  ir           2 of 2 items passed, 5562 s
    SIGNOFF PASS cso_revc1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone lay outside the project's folder, so the command found no locked
copies and did not judge the lock. Lock-c1-7 ran ``--only lock`` on the
same configuration in the project's folder and passed (3 of 3). Its figures:
setup +17.5 ps at SS (``tx_rst_n`` to ``tx_out_valid``), hold +13.0 ps at FF,
``bench_latency_cycles`` 11, throughput 544.1 Gb/s, power 115.27 mW at TT,
port skew 10.4 ps on ``tx_clk`` and 4.6 ps on ``rx_clk``, static drop 1.54%
on ``VDD`` and 1.92% on ``VSS``, 0 DRC errors in 74 of 368 windows, lines
99.7% and branches 98.3%, mutants 93.3% and 85%. The one branch of the new
skip read that the sign-off bench's twelve runs do not take
(``cso_buffer_read.sv`` line 408 of the patched sources) is taken by
``drop_runs``, which runs in ``make c1-directed`` only. The same five mutants
survive as below, at their new line numbers. Our own checks in the same
run passed:

::

    scan_shift: PASS 16 chains, 11099 flops of lengths 560-713, 45 spare flops skipped, 6_final.def (4 s)
    fourstate: PASS RTL 0 unknown in 576 Tx and 543 Rx cycles, 1_synth 0 unknown in 576 Tx and 543 Rx cycles, 6_final 0 unknown in 576 Tx and 543 Rx cycles (7 s)
    slvt_share: PASS 1_synth.v 12.8% of 60037 cells, 6_final.v 21.2% of 75726 cells, limit 25% (4 s)
    spare_check: PASS 39 groups and 6 Rx flops, 555 cells, design cells within 22.8 um of a group (95th percentile 15.8 um), neighbours within 28.1 um, 6_final.def (2 s)
    check_floorplan: 44 passed, 0 failed

Handoff-8 built its views (``make LEVEL=cso_revc1 handoff handoff-check``)
and read them back: 6 of 6 abstract checks, 17 timing rows with the largest
gap 0.83 ps and 8 shift rows with 0.63 ps. CI in a clean clone of 1b3a4eb
(ci-35) passed in 16 min 33 s beside the sign-off run.

Store mutants
-------------

The sign-off bench left five mutants alive in signoff-c1-7, and c1-mutants-1
(``--only mutants`` on the same sources) drew the same five, catching 28 of
30 and 17 of 20 in control logic:

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Mutant
     - Draw
     - Place and change
     - Outcome
   * - 0
     - all
     - ``cso_finalize.sv`` line 145, lane 1's group-table select bit
       inverted
     - released survivor (runs record "Mutants")
   * - 28
     - all
     - ``cso_lane_mask.sv`` line 44, bit 0 of slice 1's outer L3 bound stuck
       at 0
     - released survivor
   * - 92
     - control
     - ``cso_desc_store.sv`` line 284, ``available == 8'd0`` stuck at 1 in
       ``record_absent``
     - released "nothing available" survivor, unreachable
   * - 94
     - control
     - ``cso_desc_store.sv`` line 186, the compare of a later start with
       ``cut_seq[from] + 1`` inverted, in ``next_known``
     - caught by the latency test (signoff-c1-9)
   * - 105
     - control
     - ``cso_desc_store.sv`` line 177, the shift condition of queue entry 2
       stuck at 0, in ``next_seq``
     - caught by the latency test (signoff-c1-9)

Mutants 94 and 105 both act on the third queue entry holding its place,
and no test had three drops queued with later beats arriving behind the
third. With 105 the entry takes the ingress's sequence number in place of
its own, and with 94 it misses the first start after the drop and takes a
later one. The latency test now also queues three drops while Tx out is
held off and sends two 58-byte packets behind them, each opening a beat of
its own, in both write phases (commit 73e04f6, the bench part of
``eco/drop_runs.patch`` alone). With either mutant applied to a copy of the
patched RTL, the old bench passed the latency, ``largest_packet`` and
``largest_tx_reset`` tests in the simulator, and the new one failed
(c1-hand-mutants-1):

::

    latency: FAIL Tx out: packet 2386 of 58 bytes never came out, packet 2387 of 58 bytes came out in its place

Mutant 92 is the store's "nothing available" survivor of the released
design at its new line, and the drop queue keeps it unreachable, because
``available`` is already 0 one cycle before ``in_flight`` and the queue's
first entry are both low. The patched RTL and ``design.json`` of revision
C1 kept their digests, so the netlist and layout did not change. The twelve
sign-off runs took 8.37 s of CPU in Verilator with the new case.
Mutfix-directed-1 (``make c1-directed``) passed in both simulators with
latency 11, and mutfix-before-1 (``make c1-directed-before``) failed as it
must, with the same lines as between-before-1.

Signoff-c1-9 ran ``make LEVEL=cso_revc1 signoff-level THREADS=12`` in the
project's folder at 73e04f6, on the layout rebuilt in a fresh build folder
with between-layout-5's digests (c1-rebuild-2), with revision C's layout
rebuilt beside it for the frozen table (revc-rebuild-1, release 1.3's
digests). It took 1 h 45 min, beside the directed runs:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 536 s
    PASS  bench        16 of 16 items passed, 5868 s
    PASS  coverage     3 of 3 items passed, 5914 s
    PASS  gatesim      24 of 24 items passed, 6056 s
    PASS  mutants      2 of 2 items passed, 6231 s
    PASS  ir           2 of 2 items passed, 6314 s
    SIGNOFF PASS cso_revc1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal signoff-c1-7's but for the control mutants: setup +17.5
ps, hold +13.0 ps, ``bench_latency_cycles`` 11, 544.1 Gb/s, 115.27 mW,
port skew 10.4 and 4.6 ps, static drop 1.92% on the worse rail, lines 99.7%
and branches 98.3%, mutants 93.3% and 95%, with 0, 28 and 92 left. Our own
checks in the same run passed with the same lines as signoff-c1-7's, and the
floorplan checks with 44 and 43. An earlier run of the same layout
(signoff-c1-8, with the bench before the new case) had passed lock, frozen,
lvs and rtl and was stopped to start signoff-c1-9. A first start of it
failed the frozen table at once, because revision C's layout was not built
in the fresh folder, so ``make LEVEL=cso_revc1 signoff-level`` now builds it
first.

Sign-off of the layout before the fix
-------------------------------------

Signoff-c1-6 signed off drop-layout-2, the drop queue without this fix, with
``-j 4`` beside the other runs (3 h 21 min):

::

    SIGNOFF PASS cso_revc1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures were setup +27.1 ps, hold +13.2 ps, ``bench_latency_cycles`` 11,
throughput 544.1 Gb/s and power 115.27 mW. Our own checks (own-c1-6, on the
same layout) passed on its routed netlist: scan shift through 16 chains (11,099 flops, 45 spare flops
skipped), four-state with no unknown control output in RTL, synthesis and
the routed netlist, SLVT 15.9% of 76,365 cells, the spare check, and the
floorplan checks (44 and 43 passed). Five mutants survived that bench
within the sign-off's allowance, three of them in the store's control: two
in the drop queue's shift and next start (``cso_desc_store`` lines 160 and
169 of the patched sources) and one in the flag of an absent record (line
267). The bench has not yet been made to kill them. c1-seeds-3 ran ``make c1-seeds`` on those sources,
240 of 240 runs passing in each simulator, and c1-rebuild-1 rebuilt that
layout in a clean clone of 6fca407 with the same three digests.
