Power grid
==========

signoff-1 failed the static drop on both rails and DRC rule M6.W.2 on
route-1 (commit 69b471c). Both came from the grid. The new grid changes
``flow/pdn.tcl`` and ``flow/config.tcl``, and the sign-off feed points in
``signoff/cso.toml`` now come from the chip's bump array. It was measured
in three runs after f9cf5fc:

- grid-1, the whole flow from synthesis to GDS with the new grid.
- grid-swap, the new grid put on route-1's placement, then clock trees and
  routing with the flow's own scripts, to separate the grid from the
  placement.
- signoff-grid-1, the sign-off command on grid-1 with ``--only
  ir,drc,grid,routing`` (15 minutes, power and the workload included), then
  ``--only slack,electrical`` (5 minutes).

Cause of the drop
-----------------

.. code-block:: text

   FAIL  ir           0 of 2    drop/VDD 16.463 % (at most 3), drop/VSS 10.202 %

The worst VDD point was the register file ``gen_bank[0].gen_half[1]`` at
(216.5, 29.9) um, 115 mV down. signoff-1's voltage file shows two parts.
The logic under the north edge sits 25 to 30 mV down in the west and 62 mV
at x = 216 um, and the south band falls from 26 mV at x = 0 to 102 mV at
x = 216 um. So about 60 mV went into carrying current along the mesh to the
east end, where no VDD feed point lay east of x = 176 um. Cells in the
register files' channel read 77 to 93 mV and the register file 115 mV, so
another 25 to 50 mV lay between the mesh and the macro pins.

Our estimate of that second part: a register file draws 7.35 mW (10.5 mA)
over 8.36 by 33.6 um, and only one 0.12 um M5 strap of each net (3.86
ohm/um) crossed it, fed by M8 stacks 20 um apart. Carrying 0.31 mA for each
micron, such a segment drops 0.31 mA/um x 3.86 ohm/um x (20 um)^2 / 8 =
60 mV. Its stacks had 14 cuts in each via layer, 2.0 ohm each.

The router's drop analysis (``analyze_power_grid`` on route-1, with the
sign-off's layer resistances, signoff-1's instance powers and the same 12
feed points) put the worst VDD drop at the same register file, 157 mV
(22.45%). It reads higher than the sign-off on this grid, and its worst
fell to 62 mV with M5 made nearly free of resistance, to 85 mV with M8, to
112 mV with M9, to 134 mV with M1 and M2, and to 144 mV with V5 to V7. M5
over the register files carried most of the drop, and the mesh the rest.

Cause of M6.W.2
---------------

.. code-block:: text

   FAIL  drc          3 of 4    rule/M6.W.2: 136 markers
   M6.W.2 40.203 125.312 40.257 126.848

In route-1's GDS that box is the M6 of two vias that the grid generator
stacked where the VSS M5 strap at x = 40.17 to 40.29 um crosses the VSS M8
strap at y = 125.28 to 126.88 um: ``VIA56_14_1_114_114`` and
``via6_7_120_1600_14_1_114_114``, each one column of 14 cuts at 0.114 um.
Their M6 metal is one bar 0.054 um wide and 1.536 um tall. M6 runs
horizontally, and the deck allows it at most 640 nm in y. Every stack from
M5 to M8 had such a bar, 622 in the whole GDS, of which the 74 windows
that the deck ran on held 136. The markers lie on all 15 M8 straps, not in
one row at y = 126 um.

Fix
---

The plan's "Power grid" section gives the derivation. In short:

- Bumps every 50 um for each rail, VSS staggered by 25 um in x and y, the
  array centred on the die: 15 VDD and 12 VSS bumps, each a 16 um pad that
  feeds every M9 strap of its net under it, at points 1.6 um apart (390 and
  330 points). ``signoff/feed_points.tcl`` writes them from the floorplan.
- M8 and M9 straps of 1.6 um every 5.4 um for each net, in place of 20 um.
- Over the register files, M5 straps of 0.216 um every 2.16 um for each
  net, four per macro, in a macro grid of their own.
- Stacks from M5 to M8 held to five rows of cuts at 0.114 um, so their M6
  and M7 pads are 0.51 um tall.

Each step was judged with the router's drop analysis on route-1's routed
database, its grid rebuilt with the step's settings, and the new feed
points (sign-off resistances, signoff-1's instance powers):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - VDD
     - VSS
   * - route-1's grid, new feed points
     - 11.1%
     - 15.5%
   * - M8 and M9 every 5.4 um, stacks of 5 rows
     - 3.1%
     - 3.5%
   * - The same with stacks of 14 rows
     - 2.0%
     - not run
   * - Adding the register-file M5 straps (chosen)
     - 1.27%
     - 2.04%
   * - Chosen, M8 every 10.8 um
     - 2.4%
     - 4.2%
   * - Chosen, M9 every 10.8 um
     - 1.7%
     - 2.7%
   * - Chosen, M8 and M9 of 2.0 um every 6.0 um
     - not run
     - 2.1%
   * - Chosen, register-file straps of 0.312 um
     - not run
     - 2.0%
   * - Chosen, core M5 straps every 2.7 um
     - not run
     - 1.9%

The feed points alone don't mend the drop. The dense mesh does most of
it, and the register-file straps the rest. Wider straps or a denser core
M5 gained at most 0.14 points on VSS, not worth their tracks.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 28 10 28 10

   * - Figure
     - Before
     - Run
     - After
     - Run
   * - Drop, VDD
     - 16.46% (115.2 mV), register file ``gen_bank[0].gen_half[1]``,
       (216.5, 29.9) um
     - signoff-1
     - 1.23% (8.61 mV), cell ``_076589_``, (171.5, 36.5) um
     - signoff-grid-1
   * - Drop, VSS
     - 10.20% (71.4 mV), register file ``gen_bank[1].gen_half[0]``,
       (196.2, 65.2) um
     - signoff-1
     - 1.85% (13.0 mV), register file ``gen_bank[0].gen_half[1]``,
       (216.5, 29.5) um
     - signoff-grid-1
   * - Drop, the flow's own analysis (its M8 and M9 resistances)
     - 20.8% VDD, 14.2% VSS
     - route-1
     - 1.24% VDD, 1.69% VSS
     - grid-1
   * - Power, workload at TT
     - 113.0 mW
     - signoff-1
     - 112 mW
     - signoff-grid-1
   * - M6.W.2 markers (74 of 368 windows)
     - 136
     - signoff-1
     - 0
     - signoff-grid-1
   * - M6 shapes over 640 nm tall, whole GDS
     - 622
     - route-1
     - 0
     - grid-1
   * - DRC markers of stock classes
     - 36,617 in 15 rules
     - signoff-1
     - 39,118 in 15 rules
     - signoff-grid-1
   * - Router violations
     - 0
     - route-1, signoff-1
     - 0
     - grid-1, signoff-grid-1
   * - Global route overflow
     - 0
     - route-1
     - 0
     - grid-1
   * - Signal wire length
     - 686,633 um
     - signoff-1
     - 682,334 um
     - signoff-grid-1
   * - Setup WNS, tx_clk at SS
     - +47.7 ps (+37.5 in the flow)
     - signoff-1, route-1
     - +16.9 ps (+12.8 in the flow)
     - signoff-grid-1, grid-1
   * - Hold WNS at FF
     - +3.7 ps (+5.1 in the flow)
     - signoff-1, route-1
     - +4.9 ps (+6.4 in the flow)
     - signoff-grid-1, grid-1

The drop figures rest on the macros' typical-only views, so they are
estimates. The flow's own analysis is the router's ``analyze_power_grid``
on the routed database with the resistances that the flow set for M8 and
M9 (``set_layer_rc``), fed at the same points, with signoff-1's instance
powers. The stock-class DRC markers grew in V5.M6.AUX.2 (12,766 to
14,410) and V7.M8.AUX.2 (1,838 to 2,668), which come with the extra stacks,
and in M4.S.5 and M5.S.5 near them. The global router's capacity fell by
0.8% on M5, 1.2% on M6 and 0.7% on M7, and its usage stayed at 16%, 25% and
19%.

Setup slack fell by 31 ps at sign-off, on ``done_count[2]`` to
``read_row_issued[8]`` in the backend (24 cells, with 37 ps of clock skew
against it in the flow's report). The grid isn't what cost it. grid-swap, with route-1's
placement, ended at +46.4 ps setup and +7.9 ps hold in the flow with no
router violation, against route-1's +37.5 ps and +5.1 ps. The placer sees
the grid, so grid-1's placement moved from route-1's, by less than 0.7 um
for half of the cells (1.8 um on average). Its clock-tree stage read -34.7
ps where route-1's read +7.6 ps. Repair then brought it to +12.8 ps.
grid-1 passes, with less setup margin than route-1.

Not run
-------

On grid-1 the floorplan check (42 of 42) and the sign-off command's early
run on the placed DEF passed. The whole sign-off was not run on grid-1 but
on route-3, which carries this grid with the frozen RTL (signoff-3, see
"Whole sign-off of the frozen RTL"): drop 1.50% on VDD and 1.89% on VSS,
no M6.W.2 marker. The DRC deck ran on 74 of the 368 windows, and the
whole-GDS count above covers M6.W.2 alone. The scripts of the flow's own
drop analysis and of the whole-GDS count were working scripts and are not
kept in the repository.
