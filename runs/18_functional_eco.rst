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
north-west (``runs/cso_reva1_eco_cells.png``, new cells highlighted).

.. image:: cso_reva1_eco_cells.png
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

What the new test leaves out
----------------------------

These gaps of ``largest_packet`` and the changed tests were found in
reading them, and stay open:

* The resets cut only Tx in, only a 9,600-byte packet from segment 0, and
  only at 1,120 and 1,168 segments. None cuts at exactly 1,152 segments,
  none cuts a packet partly sent on Tx out, and none comes under
  back-pressure.
* No test drops an oversize packet under back-pressure on Tx out, before or
  after the change.
* The short packets beside the long ones are random bytes with a random
  profile, so they test placement in the beat, not checksums.
* A packet that leaks past the limit is recognised by its start segment and
  first 8 bytes. One that came out altered there still fails the run, but
  its message does not name its size.
* When the drop count is too high, the message names the last 9,216-byte
  packet as the one to look at, although the list of recent packets in the
  same message shows the real 9,217-byte drop.
* Each test runs one seed, and Verilator and the simulator draw different
  packets from it. ``make sim-engines`` (``SUM_ENGINES`` 2, 3 and 4) was not
  run on the patched sources.
