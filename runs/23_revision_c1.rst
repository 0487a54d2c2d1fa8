Revision C1
===========

Revision C1 (``cso_revc1``) fixes the latency miss behind a dropped packet
on revision C's routed database. The RTL fix drops one term of
``look_second`` (runs record "Revision C1, first steps"). This record gives
the mapping of that fix onto revision C's netlist, the stage that lays it
out, its sign-off, the seed runs and what is still open. The runs here were
made at commits 7ff0cdd and 9782e0a, on layouts that make rebuilt from
scratch on this machine, and the stage's DEF, netlist and GDS have the same
SHA-256 as the first build of the stage at ebe5a4b.

Mapping
-------

``make c1-reach`` (c1-reach-2) reads revision C's layout. The changed cone
is eight cells, and two spare groups lie within 20 um of it, as the spare
check measures distance:

.. code-block:: text

   group spare_north_g7 11.0 um, tie net spare_north_g7_low, 13 spares, 12 of them gates with every input tied
   group spare_store_g2 12.0 um, tie net spare_store_g2_low, 13 spares, 12 of them gates with every input tied
   eco_reach: 2 groups within 20 um, 2 tie cells, 24 free gates; spares by type: AND2x2 2, AOI22x1 2, BUFx4 2,
              INVx2 4, NAND2x1 4, NOR2x1 4, OAI22x1 2, OR2x2 2, SDFHx1 2, XOR2x1 2

The two ties that the first steps found are needed but not enough.
Synthesis shared one adder between the row that is needed and the second
packet's row, and folded the select into bit 0 (``_097272_``) because the
select implied ``preloaded``. The fixed bit 0 reads the select in both
polarities, so a gate has to be added. Three mappings were proved by
``flow/eco_spares.py`` against the fixed synthesis on 4,096 random vectors
and then by the solver:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mapping
     - Proof
     - Macro address setup at SS
     - Run
   * - The two ties alone
     - fails, 72 of 73 inputs still differ, solver sat
     - not laid out
     - c1-faults-2
   * - Ties, spare AOI22x1 and INVx2 into ``_097272_`` pin B
     - 1,390 inputs unsat
     - -32.0 ps
     - c1-alt-1
   * - Ties, spare OR2x2 ahead of ``_086982_`` pin A1
     - 877 inputs unsat
     - -38.5 ps
     - c1-alt-1
   * - Ties and a new AOI221x1 (SLVT) for bit 0
     - 1,390 inputs unsat
     - +11.0 ps
     - c1-stage-1

Both spare mappings take their gate from ``spare_store_g2``, 13.2 and 13.4
um from the gate's drivers, and the select then reaches the macro address
through an RVT gate and that wire. Revision C had 10.9 ps there, so neither
fits, and revision C1 takes the fallback of the plan: one new cell in a
free site, with the [frozen] table keeping placement rather than the base
layers. The change is therefore not metal-only. An earlier search over
every net of the layout at ``_086982_`` pin A1 and ``_097272_`` pin B
found no existing net that would do. Its script was not kept, so that
search is not reproducible from the repository.

The changes that the stage made (``7_eco_spares.txt``, c1-stage-1):

.. list-table::
   :header-rows: 1
   :widths: 26 24 26 24

   * - Pin or cell
     - Leaves
     - Joins
     - Distance
   * - ``_091592_/B`` (OR4x1)
     - ``_010919_`` (``~preloaded``)
     - ``spare_north_g7_low``
     - 11.0 um to the tie
   * - ``remap23658/B`` (OR3x1)
     - ``_010919_``
     - ``spare_north_g7_low``
     - 11.3 um to the tie
   * - ``c1_bit0`` (new AOI221x1)
     - placed at 198.18, 94.91 um
     - A1 ``_048600_``, A2 ``_046780_``, B1 ``_048601_``, B2 ``_037450_``,
       C ``_001699_``, Y ``c1_bit0_term``
     - n/a
   * - ``_097273_/A`` (FAx1)
     - ``_048692_``
     - ``c1_bit0_term``
     - n/a

``_097272_`` stays in place and drives nothing. The proof mends all 73
inputs that differed, the 64 macro address pins and the nine
``read_row_issued`` registers, bit 8 included, and the two spare mappings
do the same. ``make c1-faults`` (c1-faults-2) saw the two ties alone fail
the proof, and the spare check fail on the routed layout without the
stage's list of tied pins (2 faults) and with a wrong list (7 faults).

Stage
-----

``make LEVEL=cso_revc1 gds`` (c1-stage-1) ran the stage on revision C's
database as make rebuilt it. It placed the new gate and took out the two
decap cells under it, moved the three pins, routed the nine touched nets
again with no DRC violation, and read timing on extracted wires:

.. code-block:: text

   eco: 9 nets to route again: _001699_, _010919_, _037450_, _046780_, _048600_, _048601_, _048692_, c1_bit0_term, spare_north_g7_low
   eco: 176606 start fillers back, 2 displaced
   eco: 1 cells added, 0 removed, moved or resized
   eco_changes: 1 of 78,527 instances changed (0.00%): 1 added, 0 removed, 0 resized, 0 moved; fill 155,124 before,
                155,135 after; decap 21,484 before, 21,482 after; limit 3%

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Endpoints (flow, extracted)
     - Count
     - Setup at SS, C / C1
     - Hold at FF, C / C1
     - Aim
   * - Macro address pins
     - 64
     - +10.9 / +11.0 ps
     - +37.2 / +37.2 ps
     - +10 ps
   * - ``read_row_issued``
     - 9
     - +66.3 / +66.4 ps
     - +21.9 / +21.9 ps
     - +10 ps
   * - Read side registers
     - 1,116
     - +66.3 / +66.4 ps
     - +16.0 / +16.0 ps
     - +10 ps
   * - Whole block, ``tx_clk``
     - n/a
     - +11.0 ps (C1)
     - +16.0 ps (C1)
     - +10 ps

The picture ``cso_revc1_eco.png`` marks the new gate, the two displaced
decap cells, the tie used and the rerouted nets on the whole die.

.. image:: cso_revc1_eco.png
   :width: 600

Sign-off
--------

``make LEVEL=cso_revc1 signoff-level THREADS=6`` (signoff-c1-4) ran the
whole sign-off command with ``--record`` from 20:30 to 21:41, beside
revision B's release bars for its first 26 minutes, and then our own
checks. An earlier run (signoff-c1-3) was killed when the machine ran out
of memory with too many runs beside it, and decided nothing.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 240 s
   PASS  rtl          7 of 7 items passed, 1396 s
   PASS  slack        45 of 45 items passed, 1454 s
   PASS  equiv        6 of 6 items passed, 2438 s
   PASS  bench        16 of 16 items passed, 3055 s
   PASS  mutants      2 of 2 items passed, 4238 s
   SIGNOFF PASS cso_revc1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 45 spare flops skipped, 6_final.def (1 s)
   fourstate: PASS RTL 0 unknown in 576 Tx and 543 Rx cycles, 1_synth 0 unknown in 576 Tx and 543 Rx cycles,
              6_final 0 unknown in 576 Tx and 543 Rx cycles (3 s)
   slvt_share: PASS 1_synth.v 15.7% of 59265 cells, 6_final.v 22.5% of 75491 cells, limit 25% (3 s)
   PASS spare_ties: 975 gate inputs on their group's tie, 2 design pins tied there by the ECO
   spares_by_use: AND2x2 0 used 39 unused, AOI22x1 0 used 39 unused, BUFx4 0 used 39 unused, INVx2 0 used 78 unused,
                  NAND2x1 0 used 78 unused, NOR2x1 0 used 78 unused, OAI22x1 0 used 39 unused, OR2x2 0 used 39 unused,
                  SDFHx1 0 used 45 unused, TIELOx1 0 used 42 unused, XOR2x1 0 used 39 unused
   check_floorplan: 43 passed, 0 failed

The frozen table keeps placement, clock trees, pins, pin order and outline,
with an empty ``except``. Equiv and rtl compare the routed netlist with the
fixed sources and their synthesis. Its record in ``runs/signoff.csv``
against revision C's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Revision C (signoff-revc-3)
     - Revision C1 (signoff-c1-4)
   * - Setup slack, worst of both modes and corners
     - +15.3 ps
     - +15.2 ps
   * - Hold slack, worst of both modes and corners
     - +12.2 ps
     - +12.2 ps
   * - ``bench_latency_cycles``
     - 11
     - 11
   * - Throughput, sustained workload
     - 544.1 Gb/s
     - 544.1 Gb/s
   * - Cell area
     - 10,726.4 um2
     - 10,726.6 um2
   * - Power, workload at TT (estimate)
     - 114.898 mW
     - 114.899 mW
   * - Wire length
     - 690,401 um
     - 690,403 um

The latency figure of 11 comes from the latency test with the directed
cases, which the sign-off bench runs. The listed miss
``latency_after_drop`` still holds for revision C1 in its second case
(below).

Seed runs
---------

``make c1-seeds`` runs the functional ECO's three new tests and the latency
test at seeds 1 to 60 in the simulator and in Verilator:

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - Sources
     - Simulator
     - Verilator
     - Failures
   * - Fixed (c1-seeds-1)
     - 240 of 240
     - 239 of 240
     - ``largest_packet`` at seed 56 in Verilator, 12 cycles
   * - Revision C's (c1-seeds-2)
     - 177 of 240
     - 179 of 240
     - the latency test at every seed in both, 12 cycles; ``largest_packet``
       at seeds 8, 23 and 47 in the simulator and 56 in Verilator

The latency test's directed cases fail on revision C's sources and pass at
exactly 11 cycles on the fixed ones, at every seed in both simulators:

.. code-block:: text

   latency:1: FAIL Tx out: packet 1869 took 12 cycles, limit 11      (revision C's sources, simulator)
   latency:1: pass latency_cycles 11                                  (fixed sources, simulator)

The seed target fails on the fixed sources, so its aim is not met.
``largest_packet`` at seed 56 in Verilator has a 9,216-byte packet leaving,
an 11-byte and a 36-byte packet queued behind it, a dropped 9,217-byte
packet and a 52-byte packet that leaves after 12 cycles, on revision C's
sources and the fixed ones alike:

.. code-block:: text

   trace in  cycle 11778 packet 290: 9217 bytes from segment 7
   trace in  cycle 11779 packet 292: 52 bytes from segment 0
   trace out cycle 11787 packet 288: segment 6, latency 154
   trace out cycle 11788 packet 289: segment 0, latency 154
   trace out cycle 11791 packet 292: segment 0, latency 12

A probe of the read side in a scratch copy of the fixed sources (run
c1-probe-1, Verilator, not kept in the repository) traced it to the listed
miss's mechanism, not to revision C1's change. In the last read slot before
the pointer reaches the drop (cycle 11785) the head is packet 287, sending
its last beat, which also holds packet 288, and the next beat holds packet
289 and the drop's start. The beat two ahead is the drop's, but the drop is
the fourth packet counted from the head, and the step over a drop looks
only at the two packets after the head (``drop_second`` and
``drop_third``). The read goes to the drop's own row, the drop reaches the
second place only in the next cycle, a write slot, and the step's read of
packet 292's row issues one read slot late. ``look_second`` is low
throughout, and the probe's lines from cycle 11770 to 11795 are the same on
revision C's sources. ``drop_behind_short`` fails in the same steps.

The probe also wrote a five-packet directed case (a 9,216-byte packet from
segment 1, an 8-byte packet in its last beat, an 8-byte packet opening the
next beat, a dropped 9,217-byte packet from segment 1 of that beat and an
8-byte packet behind it, each case from a Tx reset). In write phase 1
without a shift packet it fails on both source sets in both simulators:

.. code-block:: text

   BENCH FAIL Tx out: packet 28 took 12 cycles, limit 11      (Verilator, fixed and revision C's sources)
   BENCH FAIL Tx out: packet 29 took 12 cycles, limit 11      (simulator, fixed and revision C's sources)

That case is not in the repository yet. A fix that picks the first marked
packet among the four after the head, with the start queue's look-ahead
widened from three to five entries in ``cso_desc_store`` and ``cso_backend``,
passed the seed target's 240 runs in each simulator, ``drop_behind_short``,
the new case and the released suite at default seeds in that scratch copy.
It adds wide multiplexers on the way to the macro address, which already
has the least slack, so it is a change for a layout of its own rather than
for revision C's database, and it was neither synthesized nor timed.

The listed miss ``drop_behind_short`` still fails as listed on the fixed
sources (``make c1-misses``, c1-miss-2):

.. code-block:: text

   c1_misses: drop_behind_short: FAIL Tx out: packet 36 took 12 cycles, limit 11, listed as latency_after_drop

Hand-off
--------

``make LEVEL=cso_revc1 handoff handoff-check`` (handoff-7) built revision
C1's views and read them back: the abstract's six items, 17 functional
rows and 8 shift rows at SS, TT and FF pass, with the largest gap 0.83 ps
(``scan_out[13:0]``, max at SS). ``make LEVEL=cso_revc1 closing-report``
(closing-c1-1) gave the figures of the integration notes.

CI
--

CI synthesizes the fixed sources and runs the sign-off command's early run
of revision C1 on the placed layout. In a clean clone of ef86095 with an
empty home folder and nothing else running, ``.ci/run`` passed in 7 min 5
s (ci-alone-3), against the aim of 20 minutes, and the early run of
revision C1 took 125 s beside the others.

Not done
--------

* The seed target fails on the fixed sources (``largest_packet`` at seed 56
  in Verilator), from the listed miss's second case, which revision C1
  does not fix. The five-packet case of c1-probe-1 and its fix are in a
  scratch copy only. The fix was not synthesized, mapped or timed.
* ``make signoff`` of all seven levels in one clean clone (release-11) was
  stopped before revision C1's run ended, and the release bars of all seven
  have not run (runs record "Release 1.4").
* The net-substitution search that found no existing net for the bit-0
  gate's inputs was a one-off script that was not kept.
* Release 1.4 is not complete.
