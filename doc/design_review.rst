Gallery-CSO design review
=========================

The plan was reviewed against the requirements alone, in three passes:
normal operation, limits and mode changes, and budgets. Each row gives the failing case they worked through, the fix
now in the specification, and the test or run that covers it. A second
reading of the plan found rows 14 to 16. A row stays open until its test
has run and passed on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 9 35 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - Two packets can end in one beat (54-byte frames end 8 packets every
       7 beats, 42-byte frames 4 every 3). One finalizer and one 256-bit
       record a cycle gives 476 and 408 Gb/s against 544.
     - Two finalization lanes, one for each slice. The store is two banks by
       packet parity with 128-bit records written once at completion.
     - Bench run ``test=workload``, ``FIGURE throughput_gbps`` at least 544
   * - 2
     - serious
     - A configuration packet in slice 1 rewrote an entry that slice 0's
       packet of the same beat then looked up, so a UDP packet got a TCP
       profile.
     - Each packet reads its entry once, at its start. The write follows
       that beat's lookups and is forwarded to slice 1 only.
     - Bench run ``test=config``
   * - 3
     - serious
     - With ``tx_out_ready`` feeding only a register, a ready that falls
       one cycle after it rose loses or repeats a beat.
     - Tx out is a skid buffer. ``tx_out_ready`` drives the output
       register's enables and is registered for R2.
     - Bench run ``test=backpressure``; placed timing of the
       ``tx_out_ready`` paths
   * - 4
     - serious
     - A synchronous reset reaches ``tx_in_ready`` one edge late, so the
       DMA engine counts a beat that is then cleared. A reset passthrough
       drops the first two beats after an Rx reset.
     - Port gates on ``tx_in_ready``, ``tx_out_valid`` and
       ``rx_out_sideband`` from the synchronizers' outputs. The passthrough
       stages have no reset.
     - Bench runs ``test=tx_reset`` and ``test=rx_reset``
   * - 5
     - serious
     - A single finalize stage needs about 920 ps for SCTP inside VXLAN at
       SS, against about 755 ps available.
     - Finalization takes S4 (CRC shift-back, carry-save terms) and S5 (one
       carry-propagate add). The result is final at edge 6.
     - Placed timing at SS, finalize paths read in the run record
   * - 6
     - serious
     - With 15 um channels and the register files in a central channel the
       macro row is wider than the die that 52% utilization gives.
     - 12 um channels sized from their contents, taps placed by script,
       register files at the east end, die set from the first synthesis.
     - Floorplan check in CI (utilization, macro legality, pin sides)
   * - 7
     - minor
     - Back-to-back one-beat packets in one write phase need two rows
       written at one edge, so one waits two cycles.
     - The worst case is one cycle over the isolated case and within the
       bound of 11.
     - Bench run ``test=latency``, ``FIGURE latency_cycles``
   * - 8
     - minor
     - A fourth engine computing the inner IPv4 header checksum would change
       what the block writes, with a parameter chosen for size.
     - The function is the same at every ``SUM_ENGINES``. At 4 the fourth
       engine takes the pseudo-header address lanes.
     - The bench at ``SUM_ENGINES`` 2, 3 and 4 (``make engines``)
   * - 9
     - minor
     - After a Tx reset in mid-packet the DMA engine resumes with the tail,
       and the MAC still holds the cut packet open.
     - Segments with no open packet are dropped. ``tx_out_abort`` ends the
       cut packet at the MAC (row 16).
     - Bench run ``test=tx_reset``
   * - 10
     - minor
     - A full test counted in beats lets a beat into the row that holds the
       head packet's unsent beat. A packet longer than the buffer hangs the
       path.
     - Free space is counted in whole rows (510 beats). Packets over 9,600
       bytes are dropped and counted.
     - Bench run ``test=buffer_full``
   * - 11
     - minor
     - A TCP profile with L4 offset 34 on a 48-byte packet writes into the
       next packet, and an odd offset gives a byte-swapped sum.
     - Masks and insertion are clipped to the packet. Odd offsets and
       headers past the end pass unchanged and are counted.
     - Bench run ``test=errors``
   * - 12
     - minor
     - A completion mark kept in the register file is stale on reuse,
       survives a Tx reset and is unknown at power-up.
     - Completion comes from reset flop pointers.
     - Four-state check that no control output is unknown after reset; the
       workload wraps both store banks
   * - 13
     - minor
     - The buffer macros are typical-only too, so with the 10% derate their
       hold misses by about 30 ps at FF on about 1,100 inputs.
     - All twelve macros carry the derate and their figures are estimates.
       The channels budget about 1,500 hold buffers.
     - Hold at FF in the first routed run
   * - 14
     - serious
     - A guest's 54-byte TCP ACK padded to 60 bytes and tunneled gives an
       inner L4 length of 26 from the frame size against 20 in its IP
       header, so the inner checksum is wrong. An inner SCTP CRC would also
       cover the padding.
     - Each level takes its L4 length from its own IP header and ends its
       sum and CRC at its IP end.
     - Bench run ``test=tunnels`` with padded inner and outer frames
   * - 15
     - serious
     - A two-beat packet whose DMA engine pauses between its beats has its
       row prefetched after the first write, and the stale second half is
       sent.
     - A staged beat is used only if it was written before the read that
       staged it, else the row is read again.
     - Bench run ``test=buffer_full`` with gaps inside packets
   * - 16
     - serious
     - A Tx reset in mid-packet on Tx out leaves the MAC with an open packet
       that no later beat can close.
     - ``tx_out_abort`` is high from the moment ``tx_rst_n`` falls until the
       synchronizer releases. The MAC ends any open packet as an error.
     - Bench run ``test=tx_reset``

Status
------

At commit f34d691, the frozen RTL, every bench run named above passes on
the RTL, on the synthesized netlist and on the routed netlist (run
signoff-3), and at ``SUM_ENGINES`` 2, 3 and 4 in the simulator. Rows 1 to
4, 6 to 12 and 14 to 16 are therefore covered and closed. Row 5 is closed
by placement at SS (+46.5 ps on ``tx_clk`` in route-3), and row 13 by the
sign-off command's hold at FF on route-3 (+4.5 ps). For row 3 the
``tx_out_ready`` paths meet the 375 ps budget with 150.1 ps to spare at SS
in the flow's timing of route-3, which leaves about 55 ps under revision
B's 470 ps. That, and the path from ``tx_rst_n`` to ``tx_out_valid`` (66.6
ps to spare at SS under the 395 ps output delay, so about 28 ps short under
revision B's 490 ps), is taken up at the ECO.

Revision B's ECO (runs record "Revision B ECO") closes both. In the flow's
timing at SS of build eco-1, ``tx_out_ready`` keeps 55.2 ps under 470 ps,
and ``tx_rst_n`` to ``tx_out_valid`` and ``tx_out_abort`` keep 21.2 and
18.8 ps under 490 ps. The sign-off command's slack check passes on it
(run signoff-revb-1).

Findings on the landed work
---------------------------

A later reading of what had landed found three faults in the records and
the project, each with its fix below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 17
     - A runs record said that the cell count stays listed in
       ``signoff/pending``, which is empty. The count is an estimate, not
       a limit.
     - The plan's size section derives about 65,500 placed cells from the
       11,040 flops, the README gives the 50,000 estimate beside the
       measured count, and the record's claim is gone.
     - Plan, "Size"
   * - 18
     - The Makefile named a synthesis message code outside ``tools/``.
     - The line that prints the synthesis estimate is a variable of the
       tools' make include.
     - ``make synth``
   * - 19
     - The four surviving mutants rested on arguments that no run checked.
     - Four checks bound to the RTL hold each argument's condition in
       every run of ``make sim``, and each fails on a copy of the RTL
       broken for it. The lanes run sends packets whose only fault is an
       odd outer L3. The plan states that the ownership register can't
       change an output. The sign-off bench may not reach inside the
       design, so its mutant runs don't carry the checks, and the four
       still survive there.
     - Runs record "Mutants", runs check-faults and mutants-2

Hand-off review of release 1.0
------------------------------

Release 1.0 was read again as the chip's integration would read it: the
README, the run records of the sign-off, the ECO and the hand-off views,
the integration notes, the hand-off make rules and the ECO script. Both
sign-offs stood. The hand-off had the faults below, and none of their
fixes touches the RTL, the constraints or either layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - #
     - Finding
     - Fix
     - Covered by
   * - 20
     - The timing models under-constrained both reset pins. At SS the
       model asked ``tx_rst_n`` to settle 324.7 ps before the ``tx_clk``
       edge where the block was closed to 543.4 ps (revision A), and
       ``rx_rst_n`` -75.6 ps where the block needs 87.9 ps, so a chip
       timed from the models would close its reset nets 160 to 220 ps
       short.
     - ``make handoff`` computes each reset pin's bound in the same
       one-corner session as the model and writes it into the model's
       setup check on that pin. The caveat in the integration notes is
       gone.
     - ``make handoff-check``, runs record "Hand-off read-back as a make
       target"
   * - 21
     - The read-back of the hand-off views ran from scripts outside the
       repository and could not be repeated.
     - ``make handoff-check`` reads each LEF against its routed database
       and each model against the flow's timing at the same corner,
       prints the tables and fails past its tolerance. A generator in
       ``tests/cases`` writes a model with one arc moved and a LEF with
       one pin moved, and ``make handoff-check-faults`` shows the check
       failing on each.
     - ``make handoff-check-faults``, the same record
   * - 22
     - The hand-off held no routed database.
     - Each revision's hand-off folder holds its routed database and DEF.
     - ``make handoff``, integration notes "Hand-off views"
   * - 23
     - No shift-mode timing model was written, so scan shift could only be
       timed from a table in a document.
     - Each revision has a shift-mode model at SS and FF, each written in
       a session of its own corner from the shift SDC without its driving
       cell, and read back by the same check.
     - ``make handoff-check``
   * - 24
     - The README named a tag that the repository does not hold.
     - The README names each release by its commit in a release table.
     - README, "Releases"
   * - 25
     - The frozen-RTL sign-off record said that 77.7 mW of the 112.4 mW
       were the macros' stated 3 mW and 1.5 mW each, where eight and four
       of them add to 30 mW.
     - The sentence now gives the power report's groups as the sign-off
       command printed them, in that record and in the integration notes.
     - Runs record "Frozen RTL sign-off", run power-a1
   * - 26
     - Release 1.0 ran without its lock check, because its clean clone had
       no locked copies beside it.
     - Each release's clean clone is placed beside the locked copies, so
       that the lock check is judged on every level.
     - Runs record "Release 1.0.1"
   * - 27
     - A rebuild could not be compared with the release, since the release
       record gave no digest.
     - Each release's run record gives the SHA-256 of each level's final
       DEF, routed netlist and GDS.
     - Runs record "Release 1.0.1"

Compact derivative
------------------

The plan's part on the compact derivative was reviewed against the
requirements, the released specification, the floorplan and grid scripts
and revision A's sign-off record (rows D1 to D5). The specification's
section "Compact derivative" was then read with only the requirements and
the specification at hand, each figure worked again (rows D6 to D14). Each row's fix is in
the specification or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - With revision A's channels and gaps the row is 221.1 um, 8.7 um more
       than the core of a 214.6 um die. Trimming the four channels alone
       leaves it too wide, and the script would widen the core past the
       area goal. The register files can't leave the row, as their pair is
       71.2 um tall against a 42.4 um north region.
     - The die is fixed at 216.5 by 141.5 um in the derivative's settings,
       the row loses 8.4 um (the gaps between back-to-back macros go from 2
       to 0.5 um, the channels from 12 to 11.6 um, the spare sites from 12
       to 4), and the floorplan script stops if the row does not fit.
     - Floorplan check of compact-3 (macro row, die area 30,628 um2)
   * - D2
     - serious
     - Below a die width of 216 um the lattice loses a bump column, VDD
       falls from 15 to 12 bumps and the south-east register file's
       nearest VDD bump moves from 17 to 43 um.
     - The width is 216.5 um, and the feed points are generated from the
       derivative's own floorplan: 15 VDD and 12 VSS bumps.
     - Sign-off ir check of run signoff-compact-1
   * - D3
     - serious
     - The lost height comes out of the north region, which holds the
       trees, the CRC, the Tx in fan-out and the passthrough crossing, while
       the average utilization hides it.
     - Revision A's cell area was measured by region (regions-1), and the
       derivative's placed and routed densities by region are recorded
       (regions-2): the north region reads 63.0% placed and 66.0% routed.
       The outline was judged at placement and global route.
     - Runs record "Compact derivative outline", runs compact-1 to compact-3
   * - D4
     - minor
     - The floorplan check holds utilization to 52 +/- 3% and placement
       density is 0.62, below the derivative's utilization.
     - The derivative has its own settings file: utilization 62 +/- 3%,
       placement density 0.70, die area at most 30,670 um2.
     - Each level's floorplan check fails on the other's layout (``make
       check``)
   * - D5
     - minor
     - 30,700 um2 is 9.9% under revision A's die, and the plan still gave
       a worst latency of 10 cycles with a stage to spare.
     - The goal is 30,670 um2, and the plan says the bench measures 11
       cycles against the bound of 11. The derivative keeps the frozen RTL.
     - Sign-off goals check and bench latency of signoff-compact-1
   * - D6
     - serious
     - Setup at SS was -7.5 ps at global route, and the section gave no
       timing figure to judge before detailed routing.
     - The section requires setup within 10 ps of 0 after repair at global
       route, and records setup and hold as routed.
     - Sign-off slack check of signoff-compact-1
   * - D7
     - serious
     - The requirements ask for 52% utilization, which these cells can't
       reach in a 30,670 um2 die (they would need a 32,782 um2 core).
     - The section derives this and states that the derivative's
       utilization is an outcome of its outline goal. The README says so.
     - Specification, "Compact derivative"
   * - D8
     - serious
     - The congestion figures were only read against revision A's, with no
       bound, so they could not fail.
     - Detailed routing starts only with overflow 0, no area above 120%
       and at most 2.5% of the die above 100%.
     - Global route of compact-3 (0, 118%, 2.1%)
   * - D9
     - minor
     - The row is cut by 8.4 um where 6.8 um must go, and the register
       files' channel, the densest region, loses 0.4 um.
     - None. The channel routed with no router violation at 77% and met
       timing, so the layout was kept.
     - Router violations of compact-3, regions-2
   * - D10
     - minor
     - The section said a wider die would only cost height, but above
       about 217.2 um the height falls under 141 um and the VSS bumps drop
       from 12 to 8.
     - Both lattice conditions are stated, W of 216 um or more and H of
       141 um or more.
     - Feed points of signoff/cso_compact.toml (15 and 12 bumps)
   * - D11
     - minor
     - The register-file gap was given as 2.0 um, while the row puts the
       register files 0.5 um east of the last pair.
     - The section names the pair gap (also before the register files) and
       the vertical gap between the banks apart, and the floorplan check
       holds the gap before the register files to the pair gap.
     - Floorplan check of compact-3
   * - D12
     - minor
     - No drop was estimated for the derivative, and the sign-off's macro
       power is the Liberty figure plus the specification's.
     - The section says where revision A's worst points lay and how the
       macro power is counted. The drop is judged at sign-off.
     - Sign-off ir check of signoff-compact-1
   * - D13
     - minor
     - The section said the derivative keeps revision A's fences, but the
       exit fence is 20 rows by 72.16 um against 19 by 75.13 um.
     - The section gives how the script sizes each fence and both sizes.
     - Floorplan of compact-3
   * - D14
     - minor
     - Small figures disagreed: the Tx out span, the channels' register
       counts, two bump distances of a 214.6 um die.
     - Corrected.
     - Specification text

Functional ECO of both revisions
--------------------------------

The plan's section on the functional ECO was read against the requirements,
the rest of the plan and the sign-off command's documentation of its frozen,
equiv and rtl checks. The boundary itself held: with c the open packet's
segment count before a beat, a 9,216-byte packet gives c = 1,151 - s and
passes at every end position, while 9,217, 9,223 and 9,224 bytes all take
1,153 segments and drop at each comparator's threshold.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A 9,217-byte packet from segment 0 reaches c = 1,152 after 144 full
       beats and ends at segment 0. The start netlist compares with 1,200
       and keeps it, the ECO netlist compares with 1,152 and drops it, so
       the drop register, the drop counter and the pointers get a new next
       state. A frozen table that keeps logic pairs registers by name and
       fails on both levels, and listing those registers as exceptions
       would hide a wrong ECO exactly there.
     - The frozen table keeps placement, clock trees, pins, pin order and
       outline, not logic. Its exceptions name only the start cells that
       the ECO removes or moves, with their reasons. The function is proved
       by equiv against the patched synthesis and by rtl against the
       patched RTL.
     - Whole sign-off of ``cso_reva1`` and ``cso_revb1`` in release-6:
       frozen, equiv and rtl
   * - E2
     - minor
     - The released bench was to fail on exactly the packets of 9,217 to
       9,600 bytes, but a dropped packet shifts every later one against an
       in-order checker, and an isolated 9,217-byte packet never leaves, so
       the run would end on its watchdog.
     - The patched bench runs once on the released RTL and must fail at its
       first 9,217-byte packet, which comes out instead of being dropped.
     - ``make eco-bench-released``, run eco-bench-1 (runs record
       "Functional ECO")
   * - E3
     - minor
     - The cone was called a register-to-macro path in the north region,
       where no macro sits. The comparators sit beside the input register
       in the north-west and the drop decision runs about 150 um south and
       up to 190 um across.
     - The plan names the endpoints compared before and after: the drop
       flag, the drop counter, the write pointer, the segment count and
       store valid, and the write-enable staging.
     - Endpoint reports of fn-eco-2, table in the plan's section "Functional
       ECO: largest packet 9,216 bytes"
   * - E4
     - minor
     - An equivalence run against the released RTL was to fail on the
       comparators' cone only, but registers are the points compared, and
       a failing proof of this size can take an hour.
     - Dropped. E2's run shows that the change is seen.
     - None
   * - E5
     - minor
     - A copy and a synthesis for each level would add two syntheses to
       CI, and the patched sources' bench, coverage and mutants would run
       twice.
     - One patch, applied once and synthesized once for both levels. CI
       runs the patched sources' bench once.
     - CI run ci-alone-1, with nothing else running on the machine

Findings of the release 1.1 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 33 22

   * - #
     - Finding
     - Fix
     - Covered by
   * - a
     - The README's run column named release-1 at e8a01de for the
       derivative's figures, though release-1 never built it.
     - Each row names each level's run.
     - README "Results"
   * - b
     - CI's time of 17 min 44 s was measured with a sign-off run beside it.
     - CI measured again with nothing else running: 26 min 39 s at
       08ddca1, with the functional ECO's checks added, over the 20-minute
       aim.
     - ci-alone-1
   * - c
     - The derivative's hand-off views were built in a work tree.
     - ``make handoff`` and ``make handoff-check`` of every level in the
       release clone.
     - handoff-5
   * - d
     - The integration notes gave port timing but not the block's own hold
       margin at FF, nor the clock pins' transition and source latency it
       was closed with. Flat timing of a chip has read a block's internal
       hold a few picoseconds worse than the block alone.
     - The integration notes give both for every level.
     - Integration notes, "Closing conditions"

Revision C
----------

The plan's section "Revision C: spare cells and decap fill" was read
against the requirements, the rest of the plan, the sign-off command's
documentation of spares, decap, fill and frozen tables, and the released
layout scripts, settings and records. Each finding below has its fix in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RC1
     - serious
     - The level file was read before the flow set the exit third, the
       hold margins, the fill list and the scan settings, so a level file
       that asked for the eastern third was overwritten. The second stage's
       span and the floorplan check's exit band were fixed in the scripts,
       and routing had no decap step.
     - Defaults first, the level file last. The items that differ are
       level settings, with revision A's values in its own file, and a step
       that a level leaves out runs no command.
     - revc-6's exits at x = 151.3 to 224.3 um with the fence under them
       (floorplan check); rc1-3, the five released levels rebuilt with
       release-6's digests
   * - RC2
     - serious
     - Revision B met its Tx out budget only through three edits in its ECO
       script, which revision A's stages do not make.
     - The same edits as a step of revision C's placement, with the reset
       paths repaired at 20 ps.
     - Reset paths at placement, global route and as routed (runs record
       "Revision C"); sign-off setup in ``func`` at SS, signoff-revc-3
   * - RC3
     - serious
     - An aim of +10 ps of hold at FF had nothing behind it, since the flow
       repaired to 10 ps and sign-off reads 4 to 5.5 ps less.
     - Hold repaired to 16 ps on global routes and again on extracted
       wires, with the hold cells counted by region at global route.
     - Hold at FF in signoff-revc-3; hold cells by region in revc-5 against revision
       A (runs record "Revision C")
   * - RC4
     - serious
     - Spare flops made before the stitch would load chains with SE tied,
       and made after it they fail scan coverage, unless recognised by a
       tied SE, which would also excuse a design flop that lost its chain.
     - Spares after the stitch, every spare named ``spare_*``, and the
       stitcher and scan checks skip exactly those names.
     - Scan shift and floorplan check on revc-5 in signoff-revc-3; the fault cases
       of a stitched spare and of an unchained design flop
   * - RC5
     - serious
     - CI took 26 min 39 s alone, and revision C would add an early run
       and a third flow through placement.
     - Revision C has only its early run in CI, and its layout checks run
       with ``make signoff``'s own checks. A1's and B1's early runs, which
       repeat A's and revision C's, and the patched bench's Verilator build
       leave CI.
     - ci-alone-2: 5 min 16 s alone at c2d767d, with the time of each step
   * - RC6
     - minor
     - Spare groups inside the passthrough fences are illegal, and spare
       flops on ``tx_clk`` alone leave no metal-only change of the
       passthrough possible.
     - The lattice steps around the fences, and two ``rx_clk`` flops stand
       beside each fence.
     - Spare count by type and region in the plan (revc-5)
   * - RC7
     - minor
     - The change count took only FILLER cells as fill, so 21,213 decaps
       would join the instance total of a later ECO and a moved decap
       would count as a changed cell.
     - The change count treats decaps as fill.
     - ``make eco-changes-faults``: every decap moved passes, decaps
       swapped for logic fail
   * - RC8
     - minor
     - Two sign-off runs used about 34 and 40 GB with one build beside
       them, and two builds beside them would come near 48 GB.
     - ``make signoff`` builds one layout at a time beside two lanes of
       sign-off runs.
     - release-8: about 37 GB at the peak of the six-level ``make
       signoff`` (11,421 MB of 48,330 MB left), runs record "Release 1.3"

Revision C1
-----------

The plan's section on revision C1 was read against the requirements, the
rest of the plan, the released specification, the read side and start
queue RTL, the latency and functional ECO records, revision C's closure
record and configuration, and the sign-off command's documentation of its
bench, frozen, equiv and rtl checks. C1-8 and C1-9 come from a second,
cycle-by-cycle reading of the fix on revision C's read side and the fixed
one: two drops back to back, a configuration packet after a drop, a packet
starting in either segment of the drop's last beat in both write phases,
the pointer's wrap, Tx out not ready during the wait, an unknown next
start, a head already staged, the record arriving as the last packet ahead
leaves, and a reset of each clock during the wait. None of them reads a
wrong row or sends or skips the wrong packet, because a marked head is
always dropped, a row read early fails the lap and freshness compare and is
read again, and the read still waits for a read slot.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1-1
     - serious
     - The patched bench already has twelve runs, the most that the sign-off
       command takes. A new directed run would be the thirteenth, and its 12
       cycles would not reach ``bench_latency_cycles``, which comes from the
       latency test.
     - The directed cases go into the latency test of the second patch.
     - The latency test fails at 12 cycles on revision C's sources at all
       60 seeds in both simulators (c1-seeds-2) and passes on the fixed
       sources (c1-seeds-1); ``bench_latency_cycles`` is 11 in
       signoff-c1-4
   * - C1-2
     - serious
     - Start segment, write phase and a queued packet ahead do not trigger
       the miss. It needs the packets ahead to finish leaving just as the
       drop's record arrives, so a run over the listed cases alone would
       pass on revision C's sources.
     - For each start segment and write phase, the cases step the cycle in
       which the packets ahead finish leaving over every cycle from the
       drop's last beat to a few past its record.
     - c1-seeds-1 and c1-seeds-2, with the latency test's own check that
       every start segment and write phase was stepped
   * - C1-3
     - serious
     - The macro address is the least-slack path, and one spare gate with
       20 um of wire costs 30 to 55 ps at SS, which a metal-only change
       cannot win back by sizing.
     - The address pins' slack is read first. A mapping that cannot keep
       10 ps goes to the fallback, which can place and size.
     - c1-alt-1: the two spare-gate mappings miss the macro address by
       32.0 and 38.5 ps, so the fallback places one gate; +11.0 ps there
       after the stage (c1-stage-1) and sign-off setup in signoff-c1-4
   * - C1-4
     - serious
     - Reach was set by region names, which put most groups 80 to 190 um
       from the cone and left out the nearest channel.
     - Reach is the groups within about 20 um of the changed cone's cells.
     - ``make c1-reach`` (c1-reach-2): two groups within 20 um, at 11.0
       and 12.0 um, with 24 free gates and two ties
   * - C1-5
     - serious
     - The difference of two netlists gave far too many gates in the
       functional ECO, and revision C's netlist differs from any synthesis
       by scan, repair and hold cells.
     - The change is found on shared vectors on revision C's own netlist,
       and the solver proves it before layout.
     - The proof before layout (c1-stage-1, 1,390 inputs unsat; c1-alt-1);
       the ties alone fail it (c1-faults-2, 72 inputs differ); equiv and
       rtl against the fixed sources in signoff-c1-4
   * - C1-6
     - minor
     - A chained spare flop's link has little hold margin at FF, since
       SDFHx1 has only QN.
     - The chain takes the flop's QN, with the group's buffer or an
       inverter pair for hold.
     - No spare flop is used (the stage's spare list, c1-stage-1), and scan
       shift passes through all 16 chains (signoff-c1-4)
   * - C1-7
     - minor
     - A configuration packet is never stored, so a packet behind one can
       not fail on revision C's sources.
     - Kept as a regression only.
     - None beyond the latency test
   * - C1-8
     - serious if present
     - ``read_row_issued`` holds the row with its lap bit, which no macro
       pin gets. A copy of the select with ``preloaded`` in bit 8 would
       record the wrong lap for a drop across the buffer's wrap.
     - The proof covers all nine ``read_row_issued`` registers, and a
       directed case drops a packet across the wrap in both write phases.
     - The proof mends all nine ``read_row_issued`` registers, bit 8
       included (c1-stage-1), and the latency test's wrap cases pass on the
       fixed sources (c1-seeds-1)
   * - C1-9
     - minor
     - With the packets ahead finishing in the cycle of the drop's record,
       the fixed read side gives exactly 11 cycles, so a mapping that loses
       a cycle there fails the limit while seed runs may miss it.
     - The directed cases include that step in both write phases and every
       start segment.
     - The latency test's cases give exactly 11 cycles on the fixed
       sources (c1-seeds-1, ``bench_latency_cycles`` 11 in signoff-c1-4)

Revision C1, drop queue
-----------------------

Revision C1 is now laid out afresh, so rows C1-3 to C1-6 and C1-8 concern
the earlier metal change of commit 2285219 and no longer apply. The drop
queue and the read side's skip over runs (the plan's section Backend) were
read cycle by cycle against the interface's latency and Tx out rules, with
scratch cases in the simulator for each point below. The reading covered
runs of one to three drops, a run that starts in a shared beat,
configuration packets between drops, the buffer's wrap, a push in the cycle
of a skip, the drop count on arrival, records passed over in either bank and
a Tx reset with two or three entries held. The queue never overflowed and
never held more than three entries, because a cut packet stores at least
144 beats and the read pointer never passes the oldest entry's start. The
checksum units, the egress, the netlists and most of the bench were not
read.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DQ-1
     - serious
     - A one-beat packet between two runs of drops, queued while Tx out is
       held off. The skip over the first run reads the row it lands on
       again, and the packet behind the second run leaves one cycle past
       the rule (38 of 128 cases, between-review-1).
     - A skip that lands on a staged beat with the next run starting on the
       following beat reads the first row behind that run.
     - ``drop_runs`` fails on the sources before the fix (between-bench-2)
       and passes with it (between-directed-1, signoff-c1-7's bench)
   * - DQ-2
     - serious
     - The first trial of that fix also took the read when the next run
       started two beats on, which replaced the row still holding a
       two-beat packet's second beat and left idle cycles inside it.
     - The read is taken only when the next run starts on the following
       beat.
     - The two-beat placement of ``drop_runs`` fails the trial on the
       idle-cycle check (between-bench-2)
   * - DQ-3
     - minor
     - No directed case started a run in a shared beat or put a packet
       between two drops.
     - ``drop_runs`` sweeps four placements of a packet between two runs,
       one of them starting the first run in a shared beat.
     - ``check_drop_runs`` fails a placement, phase or ready step that was
       not reached
   * - DQ-4
     - minor
     - The bench did not check the Tx out rule on idle cycles inside a
       packet, so a read side that reads one beat ahead passed four tests.
     - Every test checks it at each packet's last beat.
     - A one-line fault fails 13 of 15 tests on it (between-bench-1)
   * - DQ-5
     - minor
     - ``make c1-directed-before`` binds the drop queue's RTL check to
       signals that the sources without the queue lack, which the
       simulator takes as undriven nets.
     - Kept, since that run is judged on the latency rule alone.
     - None
   * - DQ-6
     - minor
     - Three mutants of the store's control survive the bench (two in the
       drop queue's shift and next start, one in the flag of an absent
       record, signoff-c1-6).
     - The latency test also queues three drops with two packets behind
       them, each opening a beat of its own. The flag of an absent record
       is the released "nothing available" survivor, which no reachable
       state changes (runs record "Mutants").
     - Both queue mutants fail the latency test (signoff-c1-9)

Findings of the release 1.2 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 33 22

   * - #
     - Finding
     - Fix
     - Covered by
   * - a
     - The requirements sign the design off with one ``make signoff`` run
       that passes at every level, and release 1.2 ran ``make
       signoff-eco`` on the two ECO levels only.
     - ``make signoff`` builds all six levels and signs each off, in two
       lanes of runs beside one build at a time.
     - release-8: SIGNOFF PASS at all six levels in one run, 1 h 45 min
       (runs record "Release 1.3")
   * - b
     - CI took 26 min 39 s alone and nothing was taken out.
     - The repeated early runs and the patched bench's Verilator build
       leave CI, and CI lists the time of each step.
     - ci-alone-2: 5 min 16 s alone at c2d767d, with the time of each step
   * - c
     - The ECO picture was a zoomed patch with no die outline,
       coordinates or scale, and marked about seven of A1's 24 added
       cells.
     - Both ECO levels' changes on the whole die with the die outline,
       coordinates, a scale, an inset of the changed area, and added,
       moved and resized cells marked apart.
     - Pictures ``runs/cso_reva1_eco.png`` and ``runs/cso_revb1_eco.png``
   * - d
     - The new test had no oversize drop under back-pressure on Tx out, no
       reset at exactly 1,152 segments or on Tx out in mid-packet, one
       seed, and the ``SUM_ENGINES`` sweep was not run on the patched
       sources.
     - ``largest_backpressure`` and ``largest_tx_reset`` in the patched
       bench, the three new tests at seeds 1 to 3 as well, and the sweep
       on the patched sources.
     - eco-bench-4, eco-bench-released-3, eco-bench-faults-2,
       eco-engines-2 and largest-seeds-1 and -2 (runs record "Functional
       ECO"). The sign-off bench takes two of the three new tests, since
       it allows twelve runs.
