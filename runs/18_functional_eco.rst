Functional ECO, largest packet 9,216 bytes
==========================================

Revisions A1 and B1 take the chip's new largest frame as a functional ECO on
the routed databases of revisions A and B. The RTL change is the ingress's
limit, ``MAX_PACKET_BYTES`` of 9,600 bytes becoming 9,216, so that its eight
comparators test the segment count against 1,152 - s instead of 1,200 - s.
It comes with the bench's changes in one patch, ``eco/max_packet_9216.patch``,
which make applies to copies of ``rtl/`` and ``tb/``, and both levels take
that copy's one synthesis (59,109 cells, estimate met with 7 ps to spare).

The gates that changed
----------------------

The patched synthesis restructured the netlist well beyond the comparators,
so its cones could not be copied whole. We tried that first. In run
fn-eco-trial-1 the changed registers' cones took 178 new cells and 95 removed,
and setup missed by 113 ps after repair, because the new drop logic hung
far-off loads on the released nets and its chains lay scattered. In run
fn-eco-trial-2 a substitution chosen only by the registers it mends took 23
cells, but its new gates recomputed the drop decision behind the late
``open_valid`` control path, five gates deep, and the write pointer missed
setup by 31 ps.

``flow/eco_patch.py`` now finds the edge of the change by simulating both
netlists on the same random vectors, half of them with the segment count
near the limit, and tries released nets replaced by patched ones, preferring
substitutions that add no logic levels. Its first version stopped there. For
run fn-eco-1 it replaced two comparator outputs with six new cells, timing
held, and the first whole sign-off runs of both levels went ahead. The
sign-off command then showed the plan wrong (signoff-b1-1, and equiv of
signoff-a1-1 alike):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 3156 s
           fail registers: 13 of 11040 registers' next states differ from the synthesised netlist: u_ingress.open_drop, u_ingress.slice_drop[0], u_ingress.start_shared[0], u_ingress.store_valid, u_ingress.write_beat[0] and 8 more
   FAIL  gatesim      20 of 22 items passed, 3664 s
           fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL Tx out: packet 92 of 9223 bytes came out in segment 6, but a packet longer than 9216 bytes must be dropped
           fail final/test=largest_packet: fails from seed1, seed2, seed3, ones: BENCH FAIL Tx out: packet 103 of 9217 bytes came out in segment 5, but a packet longer than 9216 bytes must be dropped

The six cells fixed the comparators of the common end positions only. A
packet that ends at segment 5 or 6 is rare among random vectors, so the
search never saw those comparators differ. The gate-level bench caught it
with the new test, at packets of 9,217 and 9,223 bytes ending there. Both
runs were stopped, and the plan is now proved: the SMT solver compares every
register, macro and port input that the segment count reaches, in the
start netlist with the plan applied, with the patched netlist. A
counterexample joins the vectors and the search runs again. Run fn-eco-2
(commit 4449c81, the same for both levels):

.. code-block:: text

   eco_patch: 8 register inputs change on 8192 vectors; edge of the change 4 released and 3 patched nets, region 46 and 41
   eco_patch: released net _015383_ takes _014425_ (1 new gates, 0 levels added), 1 registers left
   eco_patch: released net _043547_ takes _046174_ (15 new gates, 0 levels added), 0 registers left
   eco_patch: the proof found counterexample 1, which joins the vectors
   eco_patch: 8 register inputs change on 8193 vectors; edge of the change 4 released and 3 patched nets, region 46 and 41
   eco_patch: released net _015383_ takes _014425_ (1 new gates, 0 levels added), 2 registers left
   eco_patch: released net _013151_ takes _014425_ (1 new gates, 0 levels added), 1 registers left
   eco_patch: released net _046785_ takes _046251_ (22 new gates, 0 levels added), 0 registers left
   eco_patch: the solver proves every register input in the seeds' fan-out equal to the patched netlist's, after 1 counterexamples
   eco_patch: 3 released nets replaced, 22 cells and 22 nets to add
   eco_patch: new cells by function: AND2 4, AND3 2, AND4 1, AO221 4, AO32 2, INV 4, NAND2 1, OA211 1, OA331 1, OA332 1, OR2 1

Two released nets that carry one end position's compare take the new
compare, a single gate on the segment count, and the drop decision's net
``_046785_`` takes a new one, built from the new comparators and the
released end-position logic. The
registers whose next state changed on the vectors are ``slice_drop[0]``,
``start_shared[0]``, ``store_valid`` and ``write_beat[4:0]`` of the ingress.
Our own equivalence run of A1's routed netlist against the patched RTL
(``make LEVEL=cso_reva1 equivalence``, run eq-a1-2, 41 s) gave:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

The ECO stage
-------------

``make LEVEL=cso_reva1 route`` and ``make LEVEL=cso_revb1 route`` (run fn-eco-2,
2 min 20 s for both on four threads):

.. code-block:: text

   eco: 22 cells and 22 nets added
   eco: 3 loads of _015383_ moved to eco_9216_net_0
   eco: 1 loads of _013151_ moved to eco_9216_net_0
   eco: 3 loads of _046785_ moved to eco_9216_net_1
   eco: 21 start cells removed, none of them driving a load
   eco: 61 nets to route again
   [INFO RCX-0910] Routed: setup slack 16.478, total 0.000, hold slack 4.859, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 21.293, total 0.000, hold slack 6.130, pins at or over limits 0.
   eco: 297687 start fillers back, 74 displaced

B1 gave the same 22 cells, a routed setup slack of +18.8 ps before repair
and +21.1 ps after, with 63 fillers displaced. The new cells stand beside
the segment count's registers and the ingress's end-position logic in the
north-west (``runs/cso_reva1_eco.png``, each change marked by kind on the
whole die, with an inset of that group). A1's two hold buffers stand apart
from them, in the channel between the first two buffer macros.

.. image:: cso_reva1_eco.png
   :width: 400

Setup and hold at the changed registers
----------------------------------------

The flow's timing at SS for setup and FF for hold, on the start layout under
the level's constraints and on the ECO result (run fn-eco-2):

.. list-table::
   :header-rows: 1
   :widths: 28 10 15 15 15 15

   * - Registers
     - Count
     - A1 before
     - A1 after
     - B1 before
     - B1 after
   * - Drop flag and slice drop
     - 2
     - +211.3 ps
     - +211.6 ps
     - +194.6 ps
     - +197.0 ps
   * - Drop counter
     - 17
     - +136.5 ps
     - +136.5 ps
     - +136.5 ps
     - +136.5 ps
   * - Write pointer
     - 9
     - +74.6 ps
     - +76.0 ps
     - +74.7 ps
     - +78.5 ps
   * - Segment count and store valid
     - 12
     - +219.5 ps
     - +219.5 ps
     - +202.2 ps
     - +204.4 ps
   * - Write-enable staging
     - 32
     - +160.3 ps
     - +160.3 ps
     - +160.3 ps
     - +160.3 ps
   * - Hold at FF, the same registers
     - 72
     - +11.3 ps or more
     - unchanged
     - +11.3 ps or more
     - unchanged

The whole block's worst setup at SS went from +16.5 to +21.3 ps on A1 and
from +18.8 to +21.1 ps on B1, since the repair round also resized the
start's worst paths. Hold at FF went from +4.9 to +6.1 ps on A1 and stayed
at +6.1 ps on B1, in the flow's timing.

Frozen table and change list
----------------------------

``tests/eco_changes.py --list`` (run fn-eco-2):

.. code-block:: text

   cso_reva1: 55 of 75,501 instances changed (0.07%): 24 added, 21 removed, 9 resized, 1 moved; fill 297,761 before, 297,758 after
   cso_revb1: 44 of 75,507 instances changed (0.05%): 22 added, 21 removed, 1 resized, 0 moved; fill 297,729 before, 297,739 after

A1's added cells are the 22 new gates and two hold buffers, and two of its
resized cells were also shifted by the legalizer, so its frozen table names
24 start cells (21 removed, three moved) and B1's the 21 removed ones.
``make frozen-except`` rebuilds both tables from the change lists and fails
if the committed ones differ.

The first whole sign-off runs also failed frozen, A1 on two counts and B1
on the second, which we fixed in the table, not in the layout:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 419 s
           fail placement: 2 changes: _064751_ (was 164.376 138.78 R0, is 164.322 138.78 R0), u_checksum.u_crc_accum.open_remainder[9]$_DFF_P_ (was 163.944 131.22 MY, is 163.89 131.22 MY)
           fail listed: 30 frozen.except names that match no change: FILLER_245_491, FILLER_245_493, FILLER_245_495, FILLER_246_494, FILLER_246_496 and 25 more

The change list had counted the two shifted cells as resized only, and it
now names them as moved too. The check leaves fill out of placement, so
fill is no longer listed in ``except``, and the change list keeps it as
``fill_removed``. Run frozen-a1-1 (``--only frozen`` on fn-eco-1's layout)
then passed with six allowed changes.

The patched bench on the released RTL
-------------------------------------

``make eco-bench-released`` (run eco-bench-1) builds the patched bench with
the released RTL in Verilator and runs ``largest_packet``. It failed as it
must, at packet 70, the first packet over the limit, which follows fifteen
passing 9,216-byte packets:

.. code-block:: text

   trace in  cycle 2385 packet 70: 9217 bytes from segment 0
   2253.225 ns, cycle 2394: Tx out: packet 70 of 9217 bytes came out in segment 0, but a packet longer than 9216 bytes must be dropped
   BENCH FAIL Tx out: packet 70 of 9217 bytes came out in segment 0, but a packet longer than 9216 bytes must be dropped
   eco_bench_released: PASS the released RTL fails at its first 9,217-byte packet

The trace line comes from the same binary run again with ``+trace``. In run
bench-patch-1, on a scratch copy of the sources, the patched bench passed all
eleven tests on the patched RTL in Verilator and in the simulator, and on
the released RTL its ``errors`` test failed too (its boundary sizes moved to
9,217 bytes) while the other nine passed. ``make eco-bench`` (run
eco-bench-2) passed all eleven in Verilator, with 544.10 Gb/s and a latency
of 11 cycles.

What the new tests cover and leave out
--------------------------------------

Reading ``largest_packet`` and the changed tests found six gaps. The patch
now gives the bench two more tests, and the three new tests also run at
seeds 1 to 3. Only the ``tb/`` hunks changed, so the patched synthesis kept
its digest (sha256 ``42fda5df...d2bcfbe`` of ``build/eco/1_synth.v``, the
same at release 1.2's commit 7f6efad, before the bench change at 81b2e0b and
at 9fb52ef) and A1's and B1's layouts stand.

``largest_backpressure`` sends 9,216- and 9,217-byte packets at every
placement while ``tx_out_ready`` toggles, then 9,216 to 9,600 bytes with
ready high in 40% of the cycles at random. Last, Tx out stops with two
9,216-byte packets and the stored part of a dropped 9,217-byte one in the
buffer (432 of its 510 beats), so Tx in stalls inside the 9,600-byte packet
behind them, and Tx out runs again once that stall has lasted 200 cycles.
``largest_tx_reset`` cuts three packets. After each cut a 9,216-byte packet
must pass and a 9,217-byte one must be dropped and counted once, with the
counters starting again from 0.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Packet cut
     - Segments taken at the reset
     - Tx out at the reset
   * - 9,217 bytes
     - exactly 1,152, its last segment offered
     - idle
   * - 9,600 bytes
     - exactly 1,152
     - stopped, holding a beat of a 9,216-byte packet half sent
   * - 9,600 bytes
     - 1,160 to 1,192, while it is dropped
     - toggling, holding a beat of a 9,216-byte packet half sent

Every new case was seen to fail on a bad input. The released RTL passes a
9,217-byte packet, and the two reset cases were run on copies of the
patched RTL with one reset taken out (``tests/cases/eco_bench_*.patch``):

.. code-block:: text

   largest_backpressure: FAIL Tx out: packet 68 of 9217 bytes came out in segment 0, but a packet longer than 9216 bytes must be dropped
   largest_tx_reset:1: FAIL Tx out: packet 18 of 9217 bytes came out in segment 6, but a packet longer than 9216 bytes must be dropped
   eco_bench_released: PASS the released RTL fails at its first 9,217-byte packet in all 12 runs
   open_after_reset: largest_tx_reset: cut packet 7 of 9217 bytes at 1152 segments, then BENCH FAIL tx_out_drop_count is 1, expected 0 to 0 (...)
   head_after_reset: largest_tx_reset: cut packet 20 of 9600 bytes at 1152 segments, 4672 of 9216 bytes of packet 19 sent, then BENCH FAIL Tx out: beat with no segment of any packet

With the open packet kept through the reset, the tail segment of the
9,217-byte packet was taken as its 1,153rd and counted as a drop. With the
head packet's beat count kept, the first packet after the release came out
without its start. The bench's own conditions failed on scratch copies of
the bench: with the two 9,216-byte packets taken out of the stopped phase,
``largest_backpressure`` stopped with "Tx in never stalled inside an
oversize packet while Tx out was stopped", and with the cut packets moved
to start in segment 1, ``largest_tx_reset`` stopped with "found no moment
to cut packet 7 of 9217 bytes at 1152 to 1152 segments".

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - What ran
     - Result
   * - eco-bench-4
     - ``make eco-bench``, the ten released tests and the three new ones
       at their own seeds and at seeds 1 to 3 on the patched RTL, in
       Verilator
     - pass, 22 of 22 runs, 544.10 Gb/s and a latency of 11 cycles,
       7 min 52 s
   * - eco-bench-released-3
     - ``make eco-bench-released``, the twelve runs of the new tests on
       the released RTL
     - pass, every run fails at its first 9,217-byte packet (packets
       61 to 70), 7 min 55 s
   * - eco-bench-faults-2
     - ``make eco-bench-faults``, ``largest_tx_reset`` on the two
       patched-RTL copies
     - pass, each copy fails after its own cut at 1,152 segments,
       16 min 25 s with both builds
   * - eco-engines-2
     - ``make eco-sim-engines``, the same 22 runs as eco-bench-4 in the
       simulator at ``SUM_ENGINES`` 2, 3 and 4
     - pass at 2 (6 s), 3 (6 s) and 4 (6 s), 19 s in all
   * - largest-seeds-1, -2
     - the three new tests at seeds 1 to 60, 180 runs in the simulator
       (-1) and 180 in Verilator (-2)
     - 177 and 179 pass, 50 s and 47 s. ``largest_packet`` fails at
       seeds 8, 23 and 47 in the simulator and at seed 56 in Verilator

The make targets ran at commit 9fb52ef, one at a time with four threads,
and the times include each Verilator build. The seed runs have no target of
their own. With ``runs`` holding the 180 entries ``largest_packet:N
largest_backpressure:N largest_tx_reset:N`` for N from 1 to 60, they were:

.. code-block:: text

   make eco-sim-engines SIM_ENGINES=2 ECO_TESTS="$runs"
   make eco-bench ECO_TESTS="$runs"

``SUM_ENGINES`` 2 is the RTL's own value, and the Verilator runs took
eco-bench-4's build. Each failure is 12 cycles of latency behind a
dropped 9,217-byte packet:

.. code-block:: text

   largest_packet:8: FAIL Tx out: packet 64 took 12 cycles, limit 11
   largest_packet:23: FAIL Tx out: packet 68 took 12 cycles, limit 11
   largest_packet:47: FAIL Tx out: packet 63 took 12 cycles, limit 11
   largest_packet:56: FAIL Tx out: packet 292 took 12 cycles, limit 11

The first seed runs found a fault of the bench and an open miss of the
RTL. At seeds 7 and 18, ``largest_packet`` sent a packet of 0 bytes,
because after each reset it could start its 9,216-byte packet in segment 0,
which ends the packet in segment 7, and still ask for a packet after it in
that beat. That packet now starts in segments 1 to 7, and ``send_long``
fails the run if it is asked for a packet where none fits. Both seeds now
pass (largest-seeds-1, -2). The failures left are the latency after a
dropped packet, which the specification's Latency section gives as an open
miss. A packet behind a drop leaves one cycle late when the read side has
only just caught up with the packets ahead of it
(largest-seeds-1, seed 8):

.. code-block:: text

   trace in  cycle 2389 packet 63: 9217 bytes from segment 0
   trace in  cycle 2389 packet 64: 17 bytes from segment 1
   trace out cycle 2395 packet 62: segment 1, latency 151
   trace out cycle 2401 packet 64: segment 1, latency 12
   BENCH FAIL Tx out: packet 64 took 12 cycles, limit 11

The released RTL does the same. In run latency-drop-a-1 the same test,
with its sizes 384 bytes longer and the model's limit at 9,600 bytes, ran
on the released RTL in the simulator, and seeds 6, 12, 24, 26 and 28 of 1
to 60 failed at 12 cycles, each behind a 9,601-byte drop. The RTL stays as
it is, so the miss stays open. Seeds 1 to 3 of the make targets pass in
both simulators. The failing seeds are not among them, and none of the
make targets runs them.

Still open:

* The short packets beside the long ones are random bytes with a random
  profile, so they test placement in the beat, not checksums.
* A packet that leaks past the limit is recognised by its start segment and
  first 8 bytes. One that came out altered there still fails the run, but
  its message does not name its size.
* When the drop count is too high, the message names the last 9,216-byte
  packet as the one to look at, although the list of recent packets in the
  same message shows the real 9,217-byte drop.
* In the stopped phase Tx in stalls before the 9,600-byte packet's limit.
  No run holds off the beat that carries segment 1,153 itself.
* The sign-off bench runs take the two new tests at their own seeds only.
  No sign-off run has taken them yet, so they have not run on the routed
  netlists of A1 and B1.
* The latency miss after a dropped packet, above.
