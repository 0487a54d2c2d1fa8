Runs
====

One row for each run that decided something. Slack is at SS for setup and
at FF for hold, on ``tx_clk``, in the flow's own reports unless the row
says sign-off. Area is the standard-cell area without taps and fill. The
Record column names the title of the record in this folder.
``signoff.csv`` holds the main figures of the last whole sign-off run of
each level, as the sign-off command wrote them with ``--record``
(release-1 for revisions A and B, signoff-compact-1 for the derivative,
release-6 for revisions A1 and B1, signoff-revc-3 for revision C,
signoff-c1-9 for revision C1), for
its record check to compare later
runs with. Revision B's
rows (eco-r1 to eco-1, signoff-revb-1) count slack under revision B's
budgets, which include the reset paths to the Tx out handshake.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-2, -3, -4
     - before 15df7b1
     - synthesis
     - +21, +1, +5 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,277 to 8,915
     - First synthesis and SUM_ENGINES
   * - place-1
     - before 15df7b1
     - placement
     - +19.9
     - 0
     - not run
     - 0
     - not run
     - 9,908.8
     - First placements
   * - place-2
     - before 15df7b1
     - placement
     - -84.5
     - -23,246
     - not run
     - not run
     - not run
     - 9,900.2
     - First placements
   * - place-3
     - a905f98
     - placement
     - +49.0
     - 0
     - not run
     - 0
     - not run
     - 9,546.3
     - First placements
   * - route-1
     - 69b471c
     - GDS
     - +47.7 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 (router)
     - 10,131.3
     - First routed layout
   * - signoff-1
     - 69b471c
     - whole sign-off (partial)
     - +47.7
     - 0
     - +3.7
     - 0
     - 136 (M6.W.2)
     - 10,131.3
     - First whole sign-off run
   * - grid-1
     - after f9cf5fc
     - GDS
     - +12.8
     - 0
     - +6.4
     - 0
     - 0 (router)
     - 10,088.2
     - Power grid
   * - grid-swap
     - after f9cf5fc
     - routing, on route-1's placement
     - +46.4
     - 0
     - +7.9
     - 0
     - 0 (router)
     - 10,129.0
     - Power grid
   * - signoff-grid-1
     - after f9cf5fc
     - sign-off ir, drc, grid, routing, slack, electrical
     - +16.9
     - 0
     - +4.9
     - 0
     - 0 beyond stock classes
     - 10,088.2
     - Power grid
   * - place-3
     - b82d13a
     - placement
     - -51.5
     - -1,373.4
     - not run
     - 0
     - not run
     - 9,763.5
     - Latency after a dropped packet
   * - route-2
     - 6884d60
     - GDS
     - +20.1
     - 0
     - +4.9
     - 0
     - 0 (router)
     - 10,296.7
     - Latency after a dropped packet
   * - signoff-2
     - 6884d60
     - whole sign-off (partial)
     - +22.9
     - 0
     - +4.5
     - 0
     - 132 (M6.W.2)
     - 10,296.7
     - Whole sign-off of the frozen RTL
   * - route-3
     - 52ee29f
     - GDS
     - +16.5
     - 0
     - +4.9
     - 0
     - 0 (router)
     - 10,388.4
     - Whole sign-off of the frozen RTL
   * - signoff-3
     - 52ee29f
     - whole sign-off, SIGNOFF PASS
     - +25.8
     - 0
     - +4.5
     - 0
     - 0 beyond stock classes
     - 10,388.4
     - Whole sign-off of the frozen RTL
   * - mutants-1
     - 355d5c5
     - bench mutants (copy)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutants
   * - eco-r1
     - before 477ca59
     - revision B ECO, GDS
     - -23.3
     - n/a
     - +6.1
     - n/a
     - 0 (router)
     - 10,401.5
     - Revision B ECO
   * - eco-r2
     - before 477ca59
     - revision B ECO, GDS; sign-off slack only
     - +9.3 (sign-off +5.5)
     - 0
     - +6.1
     - n/a
     - 0 (router)
     - 10,388.8
     - Revision B ECO
   * - eco-r3, eco-r4
     - before 477ca59
     - revision B ECO, GDS
     - +9.7, +9.1
     - 0
     - +6.1
     - n/a
     - 0 (router)
     - 10,389.2, 10,388.8
     - Revision B ECO
   * - eco-1 (eco-r5)
     - 477ca59
     - revision B ECO, GDS
     - +18.8
     - 0
     - +6.1
     - n/a
     - 0 (router)
     - 10,389.3
     - Revision B ECO
   * - signoff-revb-1
     - 477ca59
     - whole sign-off of revision B, all but record pass
     - +21.3
     - 0
     - +5.0
     - n/a
     - 0 beyond stock classes
     - 10,389.3
     - Revision B ECO
   * - mutants-2, check-faults
     - 06f9ba2 with the bench's checks
     - bench mutants; RTL checks on broken copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Mutants
   * - handoff-2
     - 477ca59
     - hand-off views of both revisions, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Hand-off views of both revisions
   * - release-1, revision A
     - e8a01de
     - make signoff in a clean clone, SIGNOFF PASS
     - +25.8
     - 0
     - +4.5
     - 0
     - 0 beyond stock classes
     - 10,388.4
     - Release 1.0 sign-off
   * - release-1, revision B
     - e8a01de
     - make signoff in a clean clone, SIGNOFF PASS
     - +21.3
     - 0
     - +5.0
     - n/a
     - 0 beyond stock classes
     - 10,389.3
     - Release 1.0 sign-off
   * - release-2, both revisions
     - e8a01de
     - release bars on both levels, SIGNOFF PASS
     - as release-1
     - 0
     - as release-1
     - n/a
     - 0 beyond stock classes
     - as release-1
     - Release 1.0 sign-off
   * - build-1, both revisions
     - 814a3fe
     - make gds eco, final DEFs equal to release-1's
     - +16.5 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0 (router)
     - 10,388.4
     - Release 1.0.1
   * - power-a1
     - 814a3fe
     - sign-off power check alone on build-1, 112.35 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Frozen RTL sign-off
   * - handoff-3, handoff-check-1
     - 165bfd9
     - hand-off views of both revisions, read back by make handoff-check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Hand-off read-back as a make target
   * - release-3, both revisions
     - 165bfd9
     - clean clone beside the locked copies: lock, rebuild, hand-off and its read-back
     - +16.5 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - 0 (router)
     - 10,388.4
     - Release 1.0.1
   * - regions-1
     - 814a3fe
     - cell area by region of revision A, placed and routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,772.6 placed
     - Compact derivative outline
   * - compact-1
     - before 42c8eef
     - compact derivative, first row, to GDS
     - +13.4 (flow)
     - 0
     - +5.8 (flow)
     - 0
     - 0 (router)
     - 10,347.3
     - Compact derivative outline
   * - compact-2
     - before 42c8eef
     - compact derivative, 0.5 um halos, detailed route
     - +7.9 at global route
     - 0
     - not extracted
     - 0
     - 724 (router)
     - n/a
     - Compact derivative outline
   * - compact-3
     - 42c8eef
     - compact derivative as committed, to GDS, equal to compact-1
     - +13.4 (flow)
     - 0
     - +5.8 (flow)
     - 0
     - 0 (router)
     - 10,347.3
     - Compact derivative outline
   * - regions-2
     - 42c8eef
     - cell area by region of compact-3, placed and routed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,757.5 placed
     - Compact derivative outline
   * - signoff-compact-1
     - 42c8eef
     - whole sign-off of the compact derivative, SIGNOFF PASS
     - +19.9
     - 0
     - +6.1
     - 0
     - 0 beyond stock classes
     - 10,347.3
     - Compact derivative sign-off
   * - handoff-4
     - b1794c7
     - hand-off views of the compact derivative, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.1
   * - release-4, all three levels
     - b084c12
     - make signoff in a clean clone beside the locked copies, SIGNOFF PASS at each level
     - +25.8, +21.3, +19.9
     - 0
     - +4.5, +5.0, +6.1
     - 0
     - 0 beyond stock classes
     - 10,388.4, 10,389.3, 10,347.3
     - Release 1.1
   * - release-5, release bars
     - b084c12
     - make release in a second clean clone, SIGNOFF PASS at each level
     - as release-4
     - 0
     - as release-4
     - n/a
     - as release-4
     - as release-4
     - Release 1.1
   * - fn-eco-trial-1
     - before 937aab6
     - functional ECO on revision A, the changed registers' cones copied
     - -112.6
     - -824.7
     - +6.1
     - n/a
     - 0 router violations
     - 10,396.4
     - Functional ECO
   * - fn-eco-trial-2
     - before 937aab6
     - functional ECO on revision A, unproved substitutions of 23 cells
     - -30.9
     - -134.3
     - +6.1
     - n/a
     - 0 router violations
     - n/a
     - Functional ECO
   * - fn-eco-1
     - 937aab6
     - A1 and B1, unproved plan of six cells
     - +21.3, +21.1
     - 0
     - +6.1, +6.1
     - n/a
     - 0 router violations
     - 10,388.9 (A1)
     - Functional ECO
   * - signoff-a1-1, signoff-b1-1
     - 937aab6
     - whole sign-off of fn-eco-1, stopped: frozen, equiv, rtl and gatesim failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Functional ECO
   * - eco-bench-1
     - 937aab6
     - patched bench on the released RTL, fails at its first 9,217-byte packet as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Functional ECO
   * - fn-eco-2
     - 4449c81
     - A1 and B1, plan proved by the SMT solver, 22 cells
     - +21.3, +21.1
     - 0
     - +6.1, +6.1
     - n/a
     - 0 router violations
     - 10,388.6, 10,389.1
     - Functional ECO
   * - eq-a1-2
     - 4449c81
     - equivalence of A1's routed netlist with the patched RTL, EQUIVALENT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Functional ECO
   * - release-6, A1 and B1
     - 7f6efad
     - make signoff-eco in a clean clone beside the locked copies, SIGNOFF PASS at both ECO levels
     - +25.8, +22.4 (sign-off)
     - 0
     - +5.0, +5.0 (sign-off)
     - n/a
     - 0 beyond stock classes
     - n/a
     - Release 1.2
   * - release-6b
     - 7f6efad (settings of 08ddca1)
     - our own checks of A1 and B1 again, in the release clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - handoff-5
     - 7f6efad
     - hand-off views of all five levels, read back in the release clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - ci-alone-1
     - 08ddca1
     - .ci/run in a clean clone, empty home folder, nothing else running: green in 26 min 39 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.2
   * - release-7, A1 and B1
     - 7f6efad
     - make release-eco in the release clone, SIGNOFF PASS at both ECO levels
     - as release-6
     - 0
     - as release-6
     - n/a
     - as release-6
     - n/a
     - Release 1.2
   * - eco-bench-4, eco-bench-released-3, eco-bench-faults-2, eco-engines-2
     - 9fb52ef
     - patched bench with the two new tests and seeds 1 to 3: passes on the patched RTL in both simulators at every ``SUM_ENGINES``, fails on the released RTL and on both reset faults as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Functional ECO
   * - largest-seeds-1, -2
     - 9fb52ef
     - three new tests at seeds 1 to 60: 177 of 180 pass in the simulator, 179 of 180 in Verilator, each failure 12 cycles behind a drop (open miss)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Functional ECO
   * - revc-1
     - cfd6e56
     - revision C placed, trial global route 3.1% of the die above 100%, over the entry rule's 2.5%; the first stage's repeaters in the south band
     - +37.1
     - 0
     - n/a
     - 0 (119% at most)
     - n/a
     - 9,870
     - Revision C
   * - revc-2, -3, -4
     - fe2d0a2 and its drafts
     - relay fence above the macro row: 2.3%, then 2.9% with the nets held from the placer, then 0.7% held through repair but setup -358 ps, as repair gave up in the placer's session
     - +46.0, +29.6, -358
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Revision C
   * - revc-5r1, -5r2, -5r3, -5r4, -5
     - fe2d0a2 to 5545bb8
     - global placement in its own session (0.8%); routed with hold at 16 ps on global routes, then on extracted wires: hold at FF +16.0 ps in the flow, 0 router violations; SLVT 28.7%, over 25%
     - +12.2 to +15.7
     - 0
     - +9.5 to +16.0
     - 0
     - 0
     - n/a
     - Revision C
   * - signoff-revc-1, -2
     - 5545bb8 and before
     - whole sign-off on revc-5r2 and revc-5: stopped in every netlist check on a tie net named as its cell, and on 13 bench runs; the second run stopped after its timing checks when revc-5's SLVT share was found over 25%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Revision C
   * - revc-6
     - e5bccaa
     - revision C routed with setup repaired to 10 ps at routing: SLVT 22.7%, hold at FF +16.0 ps in the flow, global route 1.0% above 100%, 0 router violations
     - +10.9
     - 0
     - +16.0
     - 0
     - 0
     - 10,081 design, 580 hold, 65 spare
     - Revision C
   * - signoff-revc-3
     - e5bccaa
     - make LEVEL=cso_revc signoff-level: SIGNOFF PASS, our own checks and the floorplan check pass
     - +15.3 (sign-off)
     - 0
     - +12.2 (sign-off)
     - n/a
     - 0 (74 of 368 windows)
     - 10,726 (sign-off)
     - Revision C
   * - rc1-2, rc1-3
     - 5545bb8, e5bccaa
     - the five released levels rebuilt from the RTL, all 15 digests as release-6 and release-4
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - Revision C
   * - ci-alone-2
     - c2d767d
     - .ci/run in a clean clone, empty home folder, nothing else running: green in 5 min 16 s, longest step the sign-off command's design checks (315 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Revision C
   * - handoff-revc-2, closing-revc-1
     - e5bccaa
     - revision C's hand-off views with the spare list and decap count, read back with the largest gap 0.83 ps; clock port transitions and slacks for the integration notes
     - +10.9 (flow)
     - n/a
     - +16.0 (flow)
     - n/a
     - n/a
     - n/a
     - Revision C
   * - release-8
     - f0773a2
     - make signoff of all six levels in a clean clone beside the locked copies: SIGNOFF PASS at every level, our own checks pass, digests as released and as revc-6, 1 h 45 min, about 37 GB at the peak
     - as each level's record
     - 0
     - as each level's record
     - n/a
     - 0 at every level
     - n/a
     - Release 1.3
   * - handoff-6
     - f0773a2
     - make handoff handoff-check of all six levels in the release clone: 57 items pass, largest gap 0.83 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - release-9
     - 3b59514
     - make release of all six levels in a clean clone beside the locked copies: every level fails the lock check alone (revision C1's limits not yet copied), digests as release-8, 1 h 49 min, 31.6 GB in use at the peak
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - release-10
     - acb217d
     - make release of all six levels in a clean clone beside the locked copies: SIGNOFF PASS at A, the derivative, C, A1 and B1; B's run killed when the machine ran out of memory (other runs beside it); digests as release-8; 1 h 52 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - release-10b
     - acb217d
     - revision B's release bars again in the release-10 clone: SIGNOFF PASS, 26 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.3
   * - c1-trace-1, c1-seeds-0, c1-synth-1, c1-search-1
     - (work tree)
     - revision C1's cause traced at seed 8; the fixed sources pass the three new tests at seeds 1 to 60 in the simulator (180 of 180, revision C's 177); fixed synthesis 59,277 cells; the first tie search found 73 read-side inputs to mend and could not with one pin
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Revision C1, first steps
   * - c1-stage-1, c1-reach-2, c1-alt-1, c1-faults-2
     - 7ff0cdd (stage), 9782e0a
     - revision C1's stage rebuilt on revision C's layout as make rebuilt it (digests as the first build at ebe5a4b): one AOI221x1 added, two ties, nine nets rerouted, 0 DRC; two spare groups within 20 um; the two spare-gate mappings proved and laid out at -32.0 and -38.5 ps at the macro address; the ties alone fail the proof
     - +11.0 (flow)
     - 0
     - +16.0 (flow)
     - n/a
     - 0
     - 10,726.6
     - Revision C1
   * - c1-seeds-1, c1-seeds-2, c1-miss-2, c1-probe-1
     - 7ff0cdd
     - make c1-seeds: fixed sources 240 of 240 in the simulator, 239 of 240 in Verilator (largest_packet at seed 56, 12 cycles); revision C's 177 and 179 (the latency test fails at every seed); drop_behind_short fails as listed; the seed-56 miss traced to the listed miss's second case in a scratch copy
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Revision C1
   * - signoff-c1-4
     - 9782e0a (work tree, with the pending row's wording of this record)
     - make LEVEL=cso_revc1 signoff-level: SIGNOFF PASS, bench_latency_cycles 11, our own checks, the floorplan check and the change list pass
     - +15.2 (sign-off)
     - 0
     - +12.2 (sign-off)
     - n/a
     - 0 (74 of 368 windows)
     - 10,727 (sign-off)
     - Revision C1
   * - handoff-7, closing-c1-1
     - 9782e0a
     - revision C1's hand-off views built and read back, largest gap 0.83 ps; clock port transitions and slacks for the integration notes
     - +11.0 (flow)
     - n/a
     - +16.0 (flow)
     - n/a
     - n/a
     - n/a
     - Revision C1
   * - ci-check-1
     - 7296eb0
     - .ci/run in a clean clone with an empty home folder, beside revision C1's sign-off run: green in 6 min 49 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Revision C1
   * - release-11
     - 48013a0
     - make signoff of all seven levels in a clean clone beside the locked copies: SIGNOFF PASS at A, B, the derivative, C and B1 with our own checks, digests as release-8 and c1-stage-1; stopped by hand at 23:50 before the runs of C1 and A1 ended
     - as each level's record
     - 0
     - as each level's record
     - n/a
     - 0 at every finished level
     - n/a
     - Release 1.4
   * - ci-alone-3
     - ef86095
     - .ci/run in a clean clone, empty home folder, nothing else running: green in 7 min 5 s, longest step the sign-off command's design checks (424 s), revision C1's synthesis and early run included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Revision C1
   * - drop-scratch-1
     - c05bc88's patch before the rows ahead were formed early, scratch copy
     - Verilator, the ten sign-off tests and the functional ECO's three tests and the latency test at seeds 1 to 60, bench without the new cases: 250 of 250 pass, latency 11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Drop runs
   * - drop-runs-1
     - c05bc88 (bench), revision C's sources with the first fix
     - make c1-directed-before in Verilator: drop_runs fails at 13 cycles, drop_behind_short at 12, as required
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Drop runs
   * - drop-runs-2
     - c05bc88
     - make c1-directed in both simulators: drop_runs and drop_behind_short pass in the simulator and in Verilator, latency 11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Drop runs
   * - drop-layout-1
     - c05bc88's patch before the rows ahead were formed early
     - revision C1 afresh: stopped at global route by the flow's entry rule
     - -37.2 (path delay), -17.3 (macro address)
     - -1581.5
     - +16.0
     - n/a
     - n/a
     - 10641.3 at global route
     - Drop runs
   * - drop-layout-2
     - c05bc88
     - revision C1 afresh: routed with decap, hold repaired on extracted wires, GDS; 64,426 placed and 76,365 routed cells
     - +17.0 (+10.4 at global route)
     - 0.0
     - +16.0
     - 114% at the tightest spot
     - 0 router violations
     - 10734.3
     - Drop runs
   * - signoff-c1-6
     - 6fca407
     - sign-off of drop-layout-2 (``-j 4``, 3 h 21 min): SIGNOFF PASS cso_revc1, 29 passed; own checks beside it (own-c1-6) pass
     - +27.1 (sign-off)
     - 0.0
     - +13.2 (sign-off)
     - n/a
     - 0 (74 of 368 windows)
     - 10734
     - Packets between drop runs
   * - c1-seeds-3, c1-rebuild-1
     - 6fca407
     - make c1-seeds: 240 of 240 runs pass in each simulator; drop-layout-2 rebuilt in a clean clone with the same digests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - between-review-1
     - 6fca407 sources in a scratch bench
     - scratch cases in the simulator: 38 of 128 miss with a one-beat packet between two runs, 92 of 2,000 random cases; revision C's sources with the first fix miss the same 38
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - between-bench-1, -2, between-fix-1
     - 12cb0ff's bench and sources, scratch copies
     - new ``drop_runs`` fails on the sources before the fix (packet 2445, 13 cycles) and on the first trial fix (idle cycles), and passes with the fix; 15 tests and 240 seed runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - between-synth-1
     - 12cb0ff
     - synthesis of revision C1's fixed sources: 60,049 cells, 11,103 registers
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,647.8 (with macros)
     - Packets between drop runs
   * - between-layout-1
     - 12cb0ff's sources, 6fca407's flow
     - stopped at global route: Rx reset path to ``rx_out_sideband``
     - -75.3 (Rx), +6.2 (Tx)
     - -3474.8
     - +16.0
     - n/a
     - n/a
     - 10721.8 at global route
     - Packets between drop runs
   * - between-layout-2, -3, -4
     - 12cb0ff, working states of 9507324's flow
     - stopped at global route: ``rx_rst_n``'s port buffer left to repair; budgets read before (-3) or after (-4) the repair on the global routes
     - -33.9, -64.5, -21.5
     - n/a
     - +16.0, +16.0, +10.6
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - between-layout-5
     - 9507324
     - revision C1 afresh: routed with decap, hold repaired on extracted wires, GDS; 64,995 placed and 75,726 routed cells
     - +16.9 (-21.5 at global route)
     - 0.0
     - +15.9
     - 116% at the tightest spot
     - 0 router violations
     - 10760.8
     - Packets between drop runs
   * - between-directed-1
     - 9507324
     - make c1-directed: drop_runs and drop_behind_short pass in the simulator, latency 11
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - between-before-1
     - 9507324
     - make c1-directed-before with the new bench: both directed runs fail on the latency rule (13 and 12 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - signoff-c1-7, lock-c1-7
     - 9507324
     - sign-off of between-layout-5 (``-j 12``): SIGNOFF PASS cso_revc1, 28 passed, the lock judged apart (3 of 3); own checks pass
     - +17.5 (sign-off)
     - 0.0
     - +13.0 (sign-off)
     - n/a
     - 0 (74 of 368 windows)
     - 10761
     - Packets between drop runs
   * - handoff-8, ci-35
     - 9507324, 1b3a4eb
     - revision C1's hand-off views built and read back (largest gap 0.83 ps); CI in a clean clone passed in 16 min 33 s beside other runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - c1-rebuild-2, revc-rebuild-1
     - 1b3a4eb
     - revision C1 and revision C rebuilt to GDS in a fresh build folder: C1 equals between-layout-5's three digests and C equals release 1.3's
     - +16.9 (C1, flow)
     - n/a
     - +15.9 (C1, flow)
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - c1-seeds-4, ci-36
     - 1b3a4eb, 7cb4bb9
     - make c1-seeds on revision C1's final sources: 240 of 240 runs pass in each simulator; CI in a clean clone passed in 19 min 2 s beside other runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - signoff-c1-8
     - 7cb4bb9
     - sign-off of the rebuilt layout in the project's folder: lock, frozen, lvs and rtl passed, stopped for signoff-c1-9 (its first start failed the frozen table with revision C unbuilt)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - c1-mutants-1, c1-hand-mutants-1
     - 622bc67, 73e04f6's bench
     - ``--only mutants`` on revision C1: 28 of 30, 17 of 20 in control, survivors 0, 28, 92, 94, 105; the new latency case fails with 94 or 105 applied by hand
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - mutfix-directed-1, mutfix-before-1
     - 73e04f6
     - make c1-directed with the new latency case: PASS in both simulators, latency 11; make c1-directed-before fails on packet 380 (13 cycles) and packet 13 (12 cycles) as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - signoff-c1-9
     - 73e04f6
     - sign-off of the rebuilt between-layout-5 (``-j 12``, 1 h 45 min): SIGNOFF PASS cso_revc1, 29 passed with the lock, mutants 93.3% and 95%; own checks pass
     - +17.5 (sign-off)
     - 0.0
     - +13.0 (sign-off)
     - n/a
     - 0 (74 of 368 windows)
     - 10761
     - Packets between drop runs
   * - ci-37
     - 0ef538b
     - CI in a clean clone passed in 16 min 37 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Packets between drop runs
   * - tcp-fault-main-1
     - 330bc13 with the fault
     - the main bench's ten runs in the simulator on the RTL with ``tests/cases/tcp_tunnel_protocol_term.patch``: all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - tcp-tunnels-1
     - 330bc13
     - make tcp-tunnels tcp-tunnels-fault: three seeds pass in both simulators, and with the fault the bench fails on the outer TCP checksum in both
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - tcp-fault-check-1
     - 330bc13
     - make tcp-tunnels-fault with ``rtl_check_odd_offset.patch`` in place of the fault: fails as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - tcp-engines-1
     - 330bc13
     - the tunnel bench's three seeds in the simulator at ``SUM_ENGINES`` 2, 3 and 4: all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - design-tcp-1
     - 330bc13's bench before its last edit
     - sign-off design, bench, coverage and mutants checks of all seven levels with the tunnel bench, lock compared: all pass, lines 100%, branches 98.95% (98.67% at C1), mutants unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - design-tcp-2
     - 330bc13
     - the same checks of all seven levels in the clean clone of ci-40, lock not compared: all pass with the same figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - ci-40
     - 330bc13
     - CI in a clean clone passed in 9 min 28 s, beside one sign-off design run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
   * - ci-41
     - dda3fa3
     - CI in a clean clone passed in 8 min 24 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Tunnels in an outer TCP packet
