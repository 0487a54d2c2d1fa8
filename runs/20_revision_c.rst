Revision C
==========

Revision C (``cso_revc``) lays out the patched synthesis afresh in revision
A's outline, with revision B's pins and budgets, spare cells and decap
fill. Every layout run below used the flow at eight threads on the patched
synthesis (``build/eco/1_synth.v``, 59,109 cells). The plan's section
"Revision C: spare cells and decap fill" gives the settings that came out
of these runs.

Level settings and the released digests
---------------------------------------

The flow now reads its defaults first and the level's file last, and the
items that differ between levels are level settings, with revision A's
values in its own file. A step that a level leaves out runs no command.
In run rc1-3 a clone of commit e5bccaa, which holds every shared-script
change below, rebuilt the five released levels from the RTL in 406 s (A
and B 205 s, the compact derivative 113 s, A1 49 s, B1 39 s). All fifteen
digests of their final DEFs, netlists and GDS equal those of release-6 and
release-4 (runs record "Release 1.2", "Digests"). An earlier rebuild at
5545bb8 (rc1-2, 413 s) gave the same digests.

Floorplan and placement
-----------------------

The first placement (revc-1) was judged at the placement stage's trial
global route and failed the plan's entry rule for detailed routing (at
most 2.5% of the die above 100% of what detailed routing can fill) before
any hold cell or decap was in. Revision A rebuilt at the same commit gave
1.0%.

.. list-table::
   :header-rows: 1

   * - Trial global route at placement
     - revc-1
     - Revision A
   * - Tightest area, of what detailed routing can fill
     - 119% at (127.7, 18.2) um
     - 116% at (131.1, 6.8) um
   * - Share of the die above 100%
     - 3.1%
     - 1.0%
   * - Overflow
     - 0
     - 0

The congestion map showed red at the foot of the macros east of the entry
fence, and the global routes' guides there told why. In a box at the
fence's east edge (x = 108 to 116 um, y = 2 to 11 um) 319 nets came from
the first stage, against 183 on revision A, and over the macro east of
channel 2 the M6 guides rose from 221 to 572. Following each first-stage
register through its buffers to the second stage showed the cause: repair
had strung repeaters on a straight line from the south band to the eastern
exits, and legalizing had put them in the band east of the fence or at a
channel's edge (9 of 14 wires sampled had a cell in the band east of
x = 114 um). On revision A, whose second stage sits further west, no wire
ran more than 40 um out of its way.

Each run below took one step against that cause. Detours count the wires
whose cells lie more than 40 um out of the way from the first stage up to
the relay and across to the second stage.

.. list-table::
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Run
     - Change
     - Die above 100%, tightest
     - Detours
     - Setup at placement
   * - revc-1
     - none (commit cfd6e56)
     - 3.1%, 119%
     - 9 of 14 sampled
     - +37.1 ps
   * - revc-2
     - The inverter behind each first-stage register in a relay fence
       above the macro row over the first stage
     - 2.3%, 118%
     - 174
     - +46.0 ps
   * - revc-3
     - The relay's nets held from the placer's own buffering
     - 2.9%, 118%
     - 419
     - +29.6 ps
   * - revc-4
     - Held through repair as well, in the placer's session
     - 0.7%, 115%
     - 0
     - -358 ps
   * - revc-5
     - Global placement in a session of its own, the rest from its
       database
     - 0.8%, 117%
     - 0
     - +41.0 ps

revc-2 first stopped in the Tx reset edit: without a buffer on
``tx_rst_n`` from placement, the inverter ahead of the synchronizer's mux
read the pin itself, and the edit now takes the pin's place then. In
revc-4 repair gave up at its first step, which went the wrong way, and a
second call in the same session tried nothing more. Three scratch runs of
the rest of placement from revc-4's global placement database, each in a
new session, all met setup (+36.6, +44.4 and +41.0 ps after legalizing).
With the nets free they left 325 detours, held through repair_design only
324, and held through setup repair too none, so the detours came from
setup repair. revc-5 therefore runs global placement alone and the rest in
a new session, with the nets held.

The reset paths at SS, before and after the three edits at placement
(ideal clocks, revc-5 and revc-6 alike) and in revc-6 at global route and
as routed (``reports/*_reset_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Before the edits
     - After
     - At global route
     - Routed, extracted
   * - ``tx_rst_n`` to ``tx_out_valid``
     - +103.2 ps
     - +248.3 ps
     - +6.1 ps
     - +31.4 ps
   * - ``tx_rst_n`` to ``tx_out_abort``
     - +91.7 ps
     - +264.3 ps
     - +14.1 ps
     - +39.6 ps
   * - ``rx_rst_n`` to ``rx_out_sideband*``
     - +158.3 ps
     - +219.9 ps
     - -19.6 ps
     - +39.9 ps

The figures at global route and as routed have the clock tree's latency
in, as the port budgets count from the mean clock arrival.

.. image:: cso_revc_congestion.png
   :width: 500

Spares
------

revc-5 placed 39 groups and three Rx pairs, 555 cells. The spare check on
its placed layout:

.. code-block:: text

   PASS spare_regions: 39 groups in 7 regions, each region with groups
   PASS spare_groups: every group holds 14 cells: the level's 12 gates, a flop and a tie
   PASS spare_pitch: every group within 28.1 um of its nearest neighbour, pitch 30.0 um
   PASS spare_reach: 64436 cells within 22.3 um of a group (95th percentile 15.7 um), farthest u_passthrough.stage1_data\[237\]$_DFF_P_, bound 24.2 um
   PASS spare_rx: 2 flops and a tie within 5 um of each of 3 fences
   PASS spare_ties: 975 gate inputs on their group's tie
   PASS spare_flops: 45 flops clocked from their port, D, SI and SE tied, Q open

The first sign-off run on a routed revc-5 layout (signoff-revc-1) stopped
in every check that reads the netlist: a group's tie net had the tie cell's
own name, which the equivalence check's netlist reader refused. The nets
are now named ``spare_*_low``. The same run's parasitics check also failed
on those 42 nets, and its bench check found 13 runs in the patched design
file, one more than the command takes. ``largest_backpressure`` now runs in
``make eco-bench`` and in CI only.

.. image:: cso_revc_spares.png
   :width: 600

Routing and hold
----------------

Every route below started from revc-5's placement, which revc-6 shares.
The tree repaired hold to 5 ps with 3,618 hold cells (3,733 in revc-6,
2,959 in revision A). Global route had no
overflow, its tightest area was 116% and 0.9% of the die was above 100%,
and the router left no violation in any run.

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 12 10 12

   * - Run
     - Hold repair after the tree
     - Setup SS
     - Hold FF (Tx, Rx)
     - Ends under 16 ps
     - Cells
   * - revc-5r1
     - 16 ps on global routes; the relay's nets still held in the database
     - +12.2 ps
     - +11.2, +7.7 ps
     - 283
     - 74,782
   * - revc-5r2
     - 16 ps on global routes, the relay's nets free after placement
     - +15.7 ps
     - +11.1, +9.5 ps
     - 272
     - 74,865
   * - revc-5r3
     - As r2, then the router's own routed repair to 16 ps
     - +15.7 ps
     - +11.1, +9.5 ps
     - 272
     - 74,865
   * - revc-5r4
     - 22 ps on global routes
     - +15.7 ps
     - +17.4, +8.2 ps
     - 11
     - 79,473
   * - revc-5
     - 16 ps on global routes, then 16 ps on extracted wires
     - +15.7 ps
     - +16.0, +16.1 ps
     - 0
     - 75,169
   * - revc-6
     - As revc-5, with setup repaired to 10 ps at routing and no raised
       area price
     - +10.9 ps
     - +16.0, +16.1 ps
     - 0
     - 75,490

In r1 the scan inputs that hang on the relay's nets could get no hold
cell, since the nets were still held. After r2 the ends under 16 ps were
the Rx inputs' first stage (18), the Rx and Tx scan inputs (197) and Tx
registers (25): extraction had read them up to 14 ps under their global
routes' figures, as for ``rx_in_data[299]``, whose one hold cell left it
at +8.2 ps with 396 ps of setup slack. The router's routed repair undid
its only round, since its fill could not close a gap of 11 sites beside a
decap. A margin of 22 ps on global routes cost 4,600 cells and
still left the Rx inputs at +8.2 ps. The flow's own step on extracted wires
(revc-5) added 304 hold cells, legalized only those, routed only their nets
again, and left no violation.

revc-5's SLVT cells were 28.7% of the design's own cells, over the
specification's 25% (revision A: 10.1%). Counting by stage showed where:
12.8% as placed, 11.8% after the tree and 26.8% at global route even with
the raised area price of 20 units a period taken out (revc-5b), because
the repair on global routes sizes every cell together and a 20 ps margin
there swapped thousands of cells to SLVT. revc-6 repairs setup to 10 ps at
routing (placement and the tree keep revision B's 20 ps) and lands at
22.7%. A pass of power recovery on revc-5b's global routes (``repair_timing
-recover_power 100`` at 10 ps) changed nothing, since setup there was
already -8.2 ps. The reset paths in revc-6 read -19.6 ps on ``rx_rst_n``
at global route, within the 20 ps that the flow allows before detailed
routing, and +39.9 ps routed and extracted.

Hold cells by region at global route and as routed (``make
region-counts``), against revision A rebuilt in rc1-2:

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A
     - revc-6, global route
     - revc-6, routed
   * - North region
     - 2,186
     - 3,506
     - 3,580
   * - South band
     - 400
     - 924
     - 965
   * - Buffer channels 0 to 3
     - 1,935
     - 2,404
     - 2,492
   * - Register files' channel
     - 260
     - 401
     - 421
   * - Entry fence
     - 1,084
     - 1,094
     - 1,109
   * - Exit fence
     - 9
     - 153
     - 157
   * - Beside the register files
     - 116
     - 83
     - 85
   * - Whole block
     - 5,990
     - 8,565
     - 8,809

In revc-6 decap took 276,018 sites, half of the 552,035 free ones, in
21,484 cells (4,024.3 um2), and fill the remaining gaps in 155,124 cells.
As routed the utilization is 57.2% with spares and 56.8% without.

.. image:: cso_revc_place.png
   :width: 500

Sign-off
--------

signoff-revc-3 ran ``make LEVEL=cso_revc THREADS=6 signoff-level`` on
revc-6 at commit e5bccaa: the whole sign-off command with ``--record``, then
our own checks on the routed netlist and the floorplan check on the placed
and routed layouts. The command took 41 min (2,457 s), the whole target 47
min.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 140 s
   PASS  slack        45 of 45 items passed, 251 s
   PASS  crossings    5 of 5 items passed, 679 s
   PASS  power        4 of 4 items passed, 1920 s
   PASS  rtl          7 of 7 items passed, 2108 s
   PASS  ir           2 of 2 items passed, 2222 s
   PASS  gatesim      24 of 24 items passed, 2287 s
   PASS  drc          3 of 3 items passed, 2360 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2457 s
   SIGNOFF PASS cso_revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 45 spare flops skipped, 6_final.def (1 s)
   fourstate: PASS RTL 0 unknown in 576 Tx and 543 Rx cycles, 1_synth 0 unknown in 576 Tx and 543 Rx cycles, 6_final 0 unknown in 576 Tx and 543 Rx cycles (2 s)
   slvt_share: PASS 1_synth.v 13.9% of 59097 cells, 6_final.v 22.5% of 75490 cells, limit 25% (2 s)
   spare_check: PASS 39 groups and 6 Rx flops, 555 cells, design cells within 22.5 um of a group (95th percentile 15.9 um), neighbours within 28.1 um, 6_final.def (0 s)
   check_floorplan: 44 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (signoff-revc-3)
     - Revision C
     - Revision A (release-1)
   * - Setup, both modes, worst corner
     - +15.3 ps (SS)
     - +25.8 ps
   * - Hold at FF
     - +12.2 ps
     - +4.5 ps
   * - Port skew at SS, ``tx_clk`` and ``rx_clk``
     - 12.3 and 7.4 ps
     - 26.7 and 14.2 ps
   * - Static drop, VDD and VSS
     - 1.48% and 1.88% (estimate)
     - 1.50% and 1.89% (estimate)
   * - Power on the workload at TT
     - 114.9 mW, 1.8 mW of it leakage (estimate)
     - 112.4 mW (estimate)
   * - Coverage, mutants (all, control)
     - 99.7% and 98.6%, 93.3% and 90%
     - the same

Hold at FF is +12.2 ps in sign-off against +16.0 ps in the flow, so the aim
of +10 ps is met with 2.2 ps to spare. The four mutant survivors are those
of runs record "Mutants".

On the same layout ``make LEVEL=cso_revc own-checks-faults`` passed: the
spare check failed on the layout with its spares removed (7 of its checks),
on a group without its XOR2, and on a spare input moved off its tie with a
spare flop's output put to use; the floorplan check failed on a spare flop
stitched into a chain with a design flop left unchained; and the scan
shift failed on a stitched spare and on a chain list that names a spare. ``make
LEVEL=cso_revc handoff handoff-check`` (handoff-revc-2, 33 s and 12 s)
built the views with the spare list and the decap count and read them back,
with the largest gap between model and flow 0.83 ps (``scan_out[13:0]``, max
at SS). ``make LEVEL=cso_revc closing-report`` (closing-revc-1) gave the
clock port transitions and slacks of the integration notes.

CI
--

CI lost A1's and B1's early runs, which repeat revision A's and revision
C's with the same placed layout, constraints and budgets, and the patched
bench's Verilator build, whose bench now runs in the simulator. It gained
revision C's early run and a list of its steps' times, and runs three make
jobs. In a clean clone of commit c2d767d with an empty home folder and
nothing else running, ``.ci/run`` passed in 5 min 16 s (ci-alone-2, peak
resident set 1.8 GB for one process). Its steps of 20 s or more:

.. code-block:: text

   Steps of 20 s or more (start and length in s from the first step, command):
        0    315  signoff run signoff/cso.toml -j 4 --only lock,design,bench,coverage,mutants --out build/cso/signoff-design
       27    133  make --no-print-directory LEVEL=cso_compact OWN_DIR=build/own-checks-compact ci-flow equivalence early floorplan-check floorplan-check-levels
       27     91  signoff run signoff/cso_revc.toml -j 4 --early build/cso/3_place.def --out build/cso/signoff-early-cso_revc
       69     91  signoff run signoff/cso_compact.toml -j 4 --early build/cso_compact/3_place.def --out build/cso_compact/signoff-early
      134     92  signoff run signoff/cso.toml -j 4 --early build/cso/3_place.def --out build/cso/signoff-early
      160     91  signoff run signoff/cso_revb.toml -j 4 --early build/cso/3_place.def --out build/cso/signoff-early-revb
   CI finished in 5 min 16 s

The design checks set the length, with the flows, equivalence, early runs
and our own checks beside them. ci-alone-1 took 26 min 39 s at 08ddca1;
the runs here were not repeated at that commit, so how much of the
difference comes from the steps taken out and how much from the machine
is not known.

The six-level ``make signoff`` in a clean clone then signed revision C off
again with the other five levels (release-8, runs record "Release 1.3").
``make release`` on revision C has not run.
