Compact derivative outline
==========================

The compact derivative puts revision A's netlist into a die of at most
30,670 um2. We fixed the die at 216.5 by 141.5 um, the narrowest width that
keeps the eighth bump column and the tallest height that the goal then
allows, and tried two macro rows in it. Each was judged at placement and at
the routing stage's global route before its detailed routing. Every run
below used the flow at eight threads on the synthesized netlist of commit
814a3fe's RTL (59,167 cells), which is revision A's.

Revision A's cell area by region came first (run regions-1, on the rebuilt
route-3 layout). Its north region held 52.7% placed and 54.7% routed, its
densest parts were the register files' channel (65.2%, 68.1%) and the
passthrough entry fence (56.7%, 81.0% with its hold buffers), and its
tightest global-route area was 116% in the south band.

Outlines tried
--------------

compact-1 took 8.4 um out of the row: the gaps between back-to-back macros
from 2 to 0.5 um (inside each other's 1 um halos), the channels from 12 to
11.6 um and the spare sites from 12 to 4, at a placement density of 0.70.
compact-2 followed a first draft of the specification: halos of 0.5 um,
gaps of 1 um, pair channels of 11 um, a register-file channel of 13 um and
12 spare sites, which gives about 1,000 um2 of halo back to the cells.
compact-3 is compact-1's settings as committed (65ffa0c), with the floorplan
check's own figures added. Its placed and final DEFs are byte for byte
compact-1's.

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS for setup, FF for hold)
     - Revision A (route-3 rebuilt)
     - compact-1 and compact-3
     - compact-2
   * - Utilization at placement (floorplan check)
     - 52.1%
     - 61.5%
     - 59.7%
   * - Setup at placement
     - +46.5 ps
     - +34.7 ps
     - +39.6 ps
   * - Overflow at placement, tightest area, die above 100%
     - 0, 116%, 1.0%
     - 0, 118% at (108.3, 139.1) um, 1.7%
     - 0, 114% at (108.3, 139.1) um, 1.1%
   * - Setup after the clock trees, hold buffers
     - -6.1 ps, 2,959
     - -49.9 ps, 4,044
     - -35.5 ps, 3,686
   * - Setup after repair at global route
     - +7.8 ps
     - -7.5 ps (total -9.4 ps)
     - +7.9 ps
   * - Overflow at routing, tightest area, die above 100%
     - 0, 116%, 1.2%
     - 0, 118% at (108.3, 139.1) um, 2.1%
     - 0, 120% at (106.0, 18.2) um, 1.3%
   * - Router violations left
     - 0
     - 0
     - 724
   * - Setup, hold as routed
     - +16.5 ps, +4.9 ps
     - +13.4 ps, +5.8 ps
     - not extracted
   * - Cells as routed
     - 72,464
     - 71,926
     - n/a

compact-2 looked better at placement, but the router left 724 violations
after five rounds, 628 of them on M4 along x = 191.5 um, the pin edge of
the mirrored register file of each bank, between its pins and its own M4
supply pins (corner spacing, end-of-line and metal spacing). Most of the
rest lie over the Rx in pins at x = 105 to 110 um. With 0.5 um between
the pin edge and the first row, the cells' pin access and the repair's
hold buffers left the router no room at the macro pins, and the extraction
then refused the layout for its 37 shorts. We kept the 1 um halo, so
compact-1's row stands.

compact-1 missed setup by 7.5 ps at global route, within the 10 ps that the
specification allows at that point, because revision A gained 8.7 ps from
there to its routed report. It routed with no violation and met setup by
13.4 ps and hold by 5.8 ps in the flow. The worst paths at global route
were the reset paths from ``tx_rst_n`` to ``tx_out_valid`` and
``tx_out_abort`` and the address pins of buffer column 0, as in revision
A, whose reset pins had to move for them.

Density by region
-----------------

``make regions`` on compact-3 (run regions-2) gives the north region 63.0%
placed and 66.0% routed, the pair channels 57.9 to 62.3% and 63.6 to 67.0%,
and the register files' channel and the region above it 73 to 74% and 77%.
The table in the specification's "Density by region" holds every region.
The placer pushed some of the north region's cells into the channels and
the south band, which fill more than their lost width alone would give.

Congestion
----------

The pictures show the heat map of a global route of each placed layout by
OpenROAD's own router (``make congestion-map``), blue for empty and red for
full, with the die's north at the top. The crowding lies over buffer
columns 3 and 4, where the passthrough's 560 wires cross the macro row on
M5 to M7 toward the exit fence, and at the west end of the exit fence,
under the north edge, which the flow's router also reports as its tightest
area. The north region stays below the macro row's figures in both. The
viewer caps the map at 100%.

.. image:: cso_compact_congestion.png
   :width: 600

compact-1 and compact-3: 1.47% of the map's cells at 90% or more, mean
58.7%.

.. image:: cso_compact_halo_congestion.png
   :width: 600

compact-2: 1.26% at 90% or more, mean 58.5%.

.. image:: cso_compact_place.png
   :width: 600

compact-3 as placed, the straps hidden.

Not checked here
----------------

Only one seed and one thread count were run for each outline. Timing here
is the flow's own; the sign-off figures of compact-3 are in the runs record
"Compact derivative sign-off". The congestion map comes from a different
router than the flow's, so it shows where the crowding lies, not its
figures.
