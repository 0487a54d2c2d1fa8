Gallery-CSO integration notes
=============================

The chip has two ports and one ``cso`` on each transmit path. Each copy is a
flat hard block of 225.396 by 151.2 um with its own clock trees and power
grid. It is delivered in two revisions with the same cell name, outline,
clock trees, macros and logic. Revision A is the block as built (route-3,
layout commit 52ee29f), which gave SIGNOFF PASS in signoff-3. Revision B is
a timing ECO on revision A's routed layout for revision B of the chip's top
level (eco-1, from commit 477ca59). It moves the ``rx_out_*`` exits to the
eastern third of the north edge and meets tighter Tx out budgets. Both
revisions gave SIGNOFF PASS in release-1, ``make signoff`` in a clean clone
of commit e8a01de, which rebuilt both layouts to the same figures. The chip
takes one revision's views, never a mix.

What is seen at the ports is given in Gallery-CSO interface. This page
gives what the chip's top level must provide and what it gets.

Pins
----

Every signal pin is on the north, south or west edge, and none is on the
east edge. Spans are measured from the die's south-west corner, along x on
the north and south edges and along y on the west edge, and run from the
first pin's centre to the last one's. Within a group the pins are spread
evenly in the order given, and alternate between the two layers, the first
pin on the lower one. The north edge's thirds end at x = 75.132 and
150.264 um. The spans were read from the routed layouts of route-3 and
eco-1, which differ only in the 560 ``rx_out_*`` pins.

Budgets are the delays outside the block in the functional mode, counted
from the mean clock arrival at the registers. Every minimum delay is 0 ps,
so each side is hold-clean against an ideal neighbour. Ports are timed with
a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

North edge
~~~~~~~~~~

Pins on M5 and M7, ordered from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 13 13

   * - Group
     - Order
     - Span A (um)
     - Span B (um)
     - Budget A
     - Budget B
   * - Tx in, 682 pins
     - ``tx_in_data[0]`` to ``[511]``, ``tx_in_sop[0:7]``,
       ``tx_in_eop[0:7]``, ``tx_in_empty[0:23]``, ``tx_in_desc[0:127]``,
       ``tx_in_valid``, ``tx_in_ready``
     - 1.068 to 74.064
     - 1.068 to 74.064
     - input 375 ps, ``tx_in_ready`` output 375 ps
     - the same
   * - Rx out, 560 pins
     - ``rx_out_data[0]`` to ``[511]``, ``rx_out_sideband[0:47]``
     - 76.188 to 149.200
     - 151.308 to 224.336
     - output 450 ps
     - output 500 ps

South edge
~~~~~~~~~~

Pins on M5 and M7, ordered from west to east. Segment s of Tx out lies
under its half of the channel of buffer pair s/2, so the segments come in
pairs with about 36 um between pairs, and Rx in sits between segments 3
and 4.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 13 13

   * - Group
     - Order
     - Span A (um)
     - Span B (um)
     - Budget A
     - Budget B
   * - Tx out handshake, 3 pins
     - ``tx_out_valid``, ``tx_out_ready``, ``tx_out_abort``
     - 17.964 to 18.492
     - 17.964 to 18.492
     - output 395 ps, ``tx_out_ready`` input 375 ps
     - output 490 ps, ``tx_out_ready`` input 470 ps
   * - Tx out segment s, 69 pins each
     - ``tx_out_data[64s]`` to ``[64s+63]``, ``tx_out_sop[s]``,
       ``tx_out_eop[s]``, ``tx_out_empty[3s]`` to ``[3s+2]``
     - see below
     - the same
     - output 395 ps
     - output 490 ps
   * - Rx in, 560 pins
     - ``rx_in_data[0]`` to ``[511]``, ``rx_in_sideband[0:47]``
     - 79.548 to 112.720
     - 79.548 to 112.720
     - input 450 ps
     - input 450 ps
   * - Counters, 32 pins
     - ``tx_out_bad_count[0:15]``, ``tx_out_drop_count[0:15]``
     - 192.396 to 220.240
     - 192.396 to 220.240
     - output 395 ps
     - output 490 ps

.. list-table::
   :header-rows: 1

   * - Segment
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Span (um), both revisions
     - 18.972 to 24.684
     - 24.972 to 30.684
     - 66.444 to 72.156
     - 72.444 to 78.156
     - 113.916 to 119.628
     - 119.916 to 125.628
     - 161.388 to 167.100
     - 167.388 to 173.100

West edge
~~~~~~~~~

Pins on M4 and M6, ordered from south to north, the same in both
revisions. Chain k's ``scan_in[k]`` and ``scan_out[k]`` stand side by side.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Pins
     - Span (um)
     - Budget, functional
     - Budget, scan shift
   * - ``tx_rst_n``
     - 100.572
     - see Resets
     - input 3,000 ps
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``
     - 101.840 to 120.876
     - 375 ps
     - 3,000 ps
   * - ``scan_en``, ``scan_mode``
     - 122.128, 123.420
     - input 375 ps
     - input 3,000 ps
   * - ``tx_clk``, ``rx_clk``
     - 124.688, 125.964
     - clock
     - clock
   * - ``rx_rst_n``
     - 127.184
     - see Resets
     - input 3,000 ps
   * - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[15]``, ``scan_out[15]``
     - 128.460 to 147.472
     - 375 ps
     - 3,000 ps

Clocks
------

``tx_clk`` (941 ps) and ``rx_clk`` (1,000 ps, asynchronous to ``tx_clk``)
each drive the block's own tree from the pin. The chip balances its own
tree to the pin and takes the insertion delay below, which the timing
models already contain. The figures are latencies at the register clock
pins, midway between early and late arrival, from the routed layouts'
clock reports (route-3 and eco-1).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Revision A, min / mean / max (ps)
     - Revision B, min / mean / max (ps)
     - Skew A / B (ps)
   * - ``tx_clk``
     - SS
     - 9,918
     - 234.6 / 246.6 / 260.7
     - 234.7 / 246.7 / 260.7
     - 26.0 / 26.1
   * - ``tx_clk``
     - FF
     - 9,918
     - 140.2 / 150.0 / 162.1
     - 140.2 / 150.0 / 162.1
     - 21.9 / 22.0
   * - ``rx_clk``
     - SS
     - 1,122
     - 183.4 / 186.9 / 191.5
     - 184.1 / 187.9 / 191.2
     - 8.1 / 7.2
   * - ``rx_clk``
     - FF
     - 1,122
     - 112.1 / 115.7 / 120.2
     - 112.1 / 116.1 / 120.1
     - 8.1 / 8.0

The twelve macros' clock pins are advanced against the register mean, by
36.6 to 50.9 ps at SS and 20.6 to 31.1 ps at FF, to relieve hold at their
inputs. The sign-off command counts the port budgets from its own mean
arrival, which at SS was 250.4 ps for ``tx_clk`` and 189.1 ps for
``rx_clk`` in signoff-3, and 250.4 ps and 189.6 ps in signoff-revb-1.

Resets
------

``tx_rst_n`` and ``rx_rst_n`` are active low. Each is asserted at once and
released through a two-stage synchronizer in its own domain, so the chip
needs no timing on the release. The full rule, with how each pin must fall,
is in Gallery-CSO interface, section Resets. A reset of one domain alone
does the following at the ports:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - On assertion
     - While it lasts
     - On release
   * - ``tx_rst_n``
     - ``tx_in_ready`` and ``tx_out_valid`` fall and ``tx_out_abort``
       rises at once, without a clock edge
     - No beat is taken or sent. The passthrough keeps running
     - ``tx_out_abort`` falls at the second rising ``tx_clk`` edge after
       the pin rises, and ``tx_in_ready`` rises at the next edge
   * - ``rx_rst_n``
     - ``rx_out_sideband`` is forced to zero at once
     - ``rx_out_data`` keeps following ``rx_in_data``. The Tx path keeps
       running
     - ``rx_out_sideband`` follows again from the second rising ``rx_clk``
       edge after the pin rises

These port changes go through gates, not registers, so the timing models
hold combinational arcs from ``tx_rst_n`` to ``tx_in_ready``,
``tx_out_valid`` and ``tx_out_abort``, and from ``rx_rst_n`` to
``rx_out_sideband``. The block bounds each path from the pin to one period
of its clock (941 and 1,000 ps), with the pin's own delay at 0 ps.

Each functional timing model carries this bound as the setup check of its
reset pin, so a chip that times the reset pins against the models meets what
the block was closed to. The check gives how long before the clock edge at
the block's clock pin the reset pin must settle. It counts no clock latency
and so does not change with the slew of the clock pin, while it grows a
little with the slew of the reset pin itself. A flat run at the chip keeps
the block's ``set_max_delay`` bounds on these pins instead. For a sharp edge
at the pin the models give, in ps (written in run handoff-3 and read back in
handoff-check-1):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - ``tx_rst_n`` rising
     - ``tx_rst_n`` falling
     - ``rx_rst_n`` rising
   * - A, SS
     - 529.98
     - 543.41
     - 87.93
   * - A, TT
     - 394.15
     - 392.99
     - 63.44
   * - A, FF
     - 319.69
     - 315.21
     - 50.73
   * - B, SS
     - 544.55
     - 557.37
     - 105.60
   * - B, TT
     - 404.71
     - 403.76
     - 76.02
   * - B, FF
     - 328.52
     - 324.17
     - 60.79

The falling edge of ``rx_rst_n`` reaches only the clear pins of its
synchronizer and, through the gate, ``rx_out_sideband``, so the models
carry no setup check on it, and the chip times it through the arc to the Rx
parser. ``tx_rst_n`` must be held low for at least two ``tx_clk`` edges,
because the Tx flops take a synchronous reset. In scan shift ``scan_mode``
takes both synchronizers out, and the reset pins are timed as tester inputs.

Scan and test controls
----------------------

The block has 16 scan chains split by clock, so no chain needs a lockup
latch. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths
below are those that scan stitching wrote for route-3. The ECO adds no
register, and our scan shift simulation shifted a marker through every
chain at these lengths on the routed netlists of both route-3 and eco-1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 13
     - ``tx_clk``
     - 708, and 709 in chains 3, 6, 10 and 13 (9,916 in all)
   * - 14, 15
     - ``rx_clk``
     - 560 (1,120 in all)

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Port
     - Functional
     - Scan shift
     - Use
   * - ``scan_en``
     - 0
     - 1
     - Shift enable of every scan flop, and the test enable of every clock
       gate
   * - ``scan_mode``
     - 0
     - 1
     - Takes both reset synchronizers out, so ``tx_rst_n`` and
       ``rx_rst_n`` drive the resets directly
   * - ``tx_clk``, ``rx_clk``
     - 941, 1,000 ps
     - 10 ns each
     - Both clocks come from the tester in scan shift

Only the functional and scan shift modes are constrained, in both
revisions. Capture at speed is not timed.

Scan shift timing
~~~~~~~~~~~~~~~~~

Each revision has shift-mode timing models at SS, TT and FF
(``cso_shift_slow.lib``, ``cso_shift_typical.lib`` and
``cso_shift_fast.lib``), written like the functional ones from
``cso_shift.sdc`` without its driving cell. They hold the checks at
``scan_in`` and the arcs to ``scan_out`` that the table below gives, and
agree with it within 0.8 ps (run handoff-check-1). ``scan_en`` and
``scan_mode`` are fixed by case analysis in this mode, so the models hold no
check on them, and their rows below are the timing that the chip must meet
at those two pins.

The figures below come from the routed layouts of both revisions (revision A
is route-3's layout, revision B the ECO on it), each timed with its SPEF at
one corner alone under ``cso_shift.sdc`` (``scan_en`` and ``scan_mode``
high, both clocks at 10 ns). Times are in ps from the clock edge at the
block's clock pin with every port delay at 0, so the block's own clock tree
is inside them. Setup and hold are the times that the chip must meet at the
pin. A negative setup means that the data may arrive after the edge. These
checks keep the block's derate (5%, and 10% on the macros) and leave out
clock uncertainty. The clock-to-output figures carry no derate and drive
4 fF. Each row is the worst over its chains, and every one of the 16 scan
inputs and outputs has a path.

.. list-table::
   :header-rows: 1

   * - Timing
     - Clock
     - SS, revision A
     - SS, revision B
     - FF, revision A
     - FF, revision B
   * - ``scan_in[13:0]`` setup
     - ``tx_clk``
     - -69.89
     - -69.84
     - -65.41
     - -65.44
   * - ``scan_in[13:0]`` hold
     - ``tx_clk``
     - 179.74
     - 179.83
     - 121.23
     - 121.23
   * - ``scan_in[15:14]`` setup
     - ``rx_clk``
     - 187.62
     - 188.31
     - 70.69
     - 70.98
   * - ``scan_in[15:14]`` hold
     - ``rx_clk``
     - 91.25
     - 94.58
     - 58.01
     - 61.83
   * - ``scan_out[13:0]`` clock to output, max
     - ``tx_clk``
     - 478.77
     - 478.72
     - 269.43
     - 269.41
   * - ``scan_out[13:0]`` clock to output, min
     - ``tx_clk``
     - 379.30
     - 379.34
     - 217.96
     - 217.98
   * - ``scan_out[15:14]`` clock to output, max
     - ``rx_clk``
     - 517.80
     - 517.61
     - 282.85
     - 282.77
   * - ``scan_out[15:14]`` clock to output, min
     - ``rx_clk``
     - 394.49
     - 439.91
     - 216.62
     - 235.18
   * - ``scan_en`` setup
     - ``tx_clk``
     - 1,223.37
     - 1,222.51
     - 628.24
     - 627.67
   * - ``scan_en`` hold
     - ``tx_clk``
     - 269.31
     - 269.25
     - 163.64
     - 163.63
   * - ``scan_en`` setup
     - ``rx_clk``
     - 878.02
     - 877.35
     - 463.83
     - 463.38
   * - ``scan_en`` hold
     - ``rx_clk``
     - -81.88
     - -78.90
     - -40.84
     - -39.60
   * - ``scan_mode`` setup
     - ``tx_clk``
     - 616.28
     - 709.75
     - 307.43
     - 349.96
   * - ``scan_mode`` hold
     - ``tx_clk``
     - -124.40
     - -137.99
     - -23.66
     - -28.78

``scan_en`` and ``scan_mode`` were each released from their case value in
turn, with the other held high. ``scan_mode`` reaches no ``rx_clk``
register. The port driver of the constraints was left out, as it is for the
timing models, because it also delays the clock pins. With it, revision A's
``scan_out[13:0]`` maximum at SS is 492.71 ps.

The runs record "Hand-off views of both revisions" gives how these were
measured (run handoff-2), and "Hand-off read-back as a make target" how
``make handoff-check`` measured the ``scan_in`` and ``scan_out`` rows again.

Power grid and bumps
--------------------

The block has one supply domain, ``VDD`` and ``VSS``, on an M8 and M9 mesh.
The LEF gives each net as its vertical M9 straps, 1.6 um wide every 5.4 um
(41 for ``VDD`` and 42 for ``VSS``). Signals use M1 to M7 only. The mesh
covers M8 and M9 as densely as their rules allow, so chip signals cannot
cross the block on those layers. The grid is the same in both revisions.

The drop analysis feeds the block only from the chip's bumps, which stand
directly over it. The chip must put bumps at the sites below, in the
block's own coordinates, or run the drop again with its own sites. The plan
derives them (Gallery-CSO plan, section Power grid).

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Sites (um)
     - Feed points
   * - ``VDD``
     - 15
     - x = 12.7 + 50i (i = 0 to 4), y = 13.1 + 50j (j = 0 to 2)
     - 360
   * - ``VSS``
     - 12
     - x = 37.7 + 50i (i = 0 to 3), y = 38.1 + 50j (j = 0 to 2)
     - 330

Each rail has a bump every 50 um in x and in y, ``VSS`` staggered from
``VDD`` by 25 um in both, on an array centred on the die. Each bump is a
16 um square pad that joins every M9 strap of its net under it. The
analysis feeds each strap at points every 1.6 um under the pad.

Static drop
~~~~~~~~~~~

The block's share of the chip's static drop is 3% of 0.7 V (21 mV) on each
rail, inside the block, from the bump pads to the cells and macro pins. The
chip's own drop down to the bumps adds to this, so the chip's budget must
leave the block its 3%. The figures rest on the macros' typical-only views
and are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Revision A (signoff-3)
     - Revision B (signoff-revb-1)
   * - ``VDD``
     - 3%
     - 1.50% (10.5 mV)
     - 1.50% (10.5 mV)
   * - ``VSS``
     - 3%
     - 1.89% (13.2 mV)
     - 1.89% (13.2 mV)

In revision A the worst ``VDD`` drop lies at a cell in the channel of the
fourth buffer pair and the worst ``VSS`` drop at the register file in the
south-east corner. Revision B has its worst drops at the same two places.

Power
-----

The sign-off takes each macro's power from its typical Liberty view and
adds the specification's figure for it: 3.0 mW for each buffer macro
(``fakeram_256x128``) and 1.5 mW for each register file
(``fakeregfile_128x64``). Power is measured on the bench's sustained
workload at TT, with both clocks at their functional periods. Every figure
in this table is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (signoff-3)
     - Revision B (signoff-revb-1)
   * - Block total
     - 112.4 mW
     - 112.5 mW
   * - Twelve macros
     - 77.7 mW
     - 77.7 mW
   * - Each buffer macro, each register file
     - 6.0 mW, 7.35 mW
     - 6.0 mW, 7.35 mW
   * - Of which the specification's figures
     - 30.0 mW (8 x 3.0 + 4 x 1.5)
     - 30.0 mW

Both macros have a typical Liberty view only. Their timing carries a 10%
derate in every corner, and the slow and fast models use the same typical
view, so timing through the macros, the power and the drop are estimates in
both revisions.

Hand-off views
--------------

``make handoff`` builds each revision's views from its routed layout, and
builds the layout first where it is missing or out of date. Revision A's go
to ``build/cso/handoff/`` and revision B's to ``build/cso_revb/handoff/``.
The file names are the same in both sets, except for the functional SDC and
the ECO's change count.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``cso.gds``
     - The layout. The twelve macros are empty cells, because the kit has no
       layout for them, and the chip's GDS merge must supply them
   * - ``cso.lef``
     - Abstract of the 225.396 by 151.2 um outline, with the 2,427 signal
       pins on M4 to M7 where the layout has them, obstructions on every
       layer, and ``VDD`` and ``VSS`` as the M9 straps
   * - ``cso_slow.lib``, ``cso_typical.lib``, ``cso_fast.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), with the reset bounds as the
       reset pins' setup checks
   * - ``cso_shift_slow.lib``, ``cso_shift_typical.lib``,
       ``cso_shift_fast.lib``
     - Timing models of the scan shift mode at the same corners
   * - ``cso.v``
     - Routed netlist, without fill cells
   * - ``cso.spef``
     - Extracted parasitics of the routed layout
   * - ``cso.def``
     - The routed layout with its fill cells, as DEF
   * - ``cso.odb``
     - The routed database in the router's own format, for a rerun of the
       block's own steps. Other tools take ``cso.def``
   * - ``cso_func.sdc`` (A), ``cso_revb_func.sdc`` (B), ``cso_shift.sdc``
     - The block's constraints in the functional and scan shift modes
   * - ``eco_changes.txt`` (B only)
     - The ECO's instance changes against revision A: 658 of 75,501
       instances (0.87%), 6 added, 64 resized and 588 moved, against a
       limit of 3% (eco-1)

Each timing model is written from the routed layout and its SPEF in a
session that loads its own mode and corner alone, so the fast model keeps
its own clock-to-output. The models hold setup and hold checks at the inputs
and clock-to-output arcs at the outputs, against the ``tx_clk`` or
``rx_clk`` pin, with the block's clock insertion delay inside them. The reset
pins are the exception. Their functional setup checks are the block's
bounds, which count no clock latency (see Resets). The
clock-to-output arcs carry no OCV derate, so the chip's derate covers them
as it covers any cell. The input checks keep the block's derate (5%, and
10% on the macros) and leave out clock uncertainty, which the chip's SDC
adds. The models leave out the port driving cell, which would otherwise
be counted into every arc (about 14 ps at SS).

``make handoff-check`` reads both sets back. It compares each LEF with its
routed database (pins, pin shapes and layers, size, and the M9 straps), and
each model with the flow's timing of its routed layout at the same corner,
and fails where a model and the flow differ by more than 1 ps. The runs
record "Hand-off read-back as a make target" gives its tables.

The models are a summary, so the chip's final timing should also be run
flat, with ``cso.v`` and ``cso.spef`` read into the block's instance
(``read_spef -path``). The SDCs take the budgets from the mean clock
arrival through Tcl procedures that the sign-off command installs, so a
timer that reads them must be able to source it.

Closing conditions
------------------

Every level was closed with the clock ports driven as every other input, by
a ``BUFx4_ASAP7_75t_R`` (the SDCs' ``set_driving_cell``), and with no source
latency: each clock's edge at the port is the reference, and the models'
arcs start there. The chip's clock nets should reach the block's clock pins
with transitions no slower than these, or the block's own hold margin
shrinks. The margins are the block's alone. Flat timing of a chip has read
a block's internal hold a few picoseconds worse than the block alone, so a
chip that times the block flat should expect to find part of these margins
gone.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 22 22

   * - Level
     - Hold at FF, sign-off
     - Hold at FF, flow
     - ``tx_clk`` rise at SS / FF
     - ``rx_clk`` rise at SS / FF
   * - Revision A
     - +4.5 ps (release-4)
     - +4.9 ps
     - 23.9 / 10.9 ps
     - 19.2 / 8.8 ps
   * - Revision B
     - +5.0 ps (release-4)
     - +6.1 ps
     - 23.9 / 10.9 ps
     - 19.2 / 8.8 ps
   * - Compact derivative
     - +6.1 ps (release-4)
     - +5.8 ps
     - 19.0 / 8.7 ps
     - 19.8 / 9.1 ps
   * - Revision A1
     - +5.0 ps (release-6)
     - +6.1 ps
     - 23.9 / 10.9 ps
     - 19.2 / 8.8 ps
   * - Revision B1
     - +5.0 ps (release-6)
     - +6.1 ps
     - 23.9 / 10.9 ps
     - 19.2 / 8.8 ps
   * - Revision C
     - +12.2 ps (signoff-revc-3)
     - +16.0 ps
     - 21.3 / 9.8 ps
     - 24.9 / 11.5 ps

The flow's figures come from ``make closing-report`` on each level's routed
layout (run closing-1, on the layouts of release-4 and of fn-eco-2, and
closing-revc-1 on revc-6), with the flow's
own extraction. The transitions
are those at the clock ports.

Functional ECO (revisions A1 and B1)
------------------------------------

Revisions A1 and B1 are revisions A and B with the largest packet cut to
9,216 bytes. A longer packet is dropped whole and counted once in
``tx_out_drop_count``. Their ports, pins, outlines, clock trees, budgets,
modes and SDCs are those of A and B, so the chip takes each in place of its
revision with the same constraints. ``make handoff`` builds their views into
``build/cso_reva1/handoff/`` and ``build/cso_revb1/handoff/``, with the same
file names as revision A's and the ECO's change list in
``eco_changes.txt``, and ``make handoff-check`` reads them back. The change
is 24 new cells (22 gates and two hold buffers) and 21 removed in A1, and 22
new and 21 removed in B1. The gates stand in the ingress in the north-west,
beside the segment count's registers.

Revision C
----------

Revision C (``cso_revc``) is the block for the chip's next full-mask
tape-out. It has revision B1's function, revision B's ports, pins, budgets,
modes and SDCs (``constraints/cso_revb_func.sdc`` and
``constraints/cso_shift.sdc``), and revision A's outline, macro row, grid
and bumps, so the chip takes it in place of revision B1 with the same
constraints. The 560 exits stand in the eastern third of the north edge
(x = 151.3 to 224.3 um) in revision B's order, and every other pin is where
revision A has it. It gave SIGNOFF PASS in run signoff-revc-3. ``make
LEVEL=cso_revc handoff`` builds its views into ``build/cso_revc/handoff/``
with the same file names as revision A's, and ``make LEVEL=cso_revc
handoff-check`` reads them back (handoff-revc-2, largest gap 0.83 ps).

It is the first layout with spare cells and decap fill. Its views add
``spare_cells.txt``, one line for each of the 555 spare cells (name, cell,
lower left corner in um and tied pins), and ``decap_cells.txt``, the decap
count by cell (21,484 in all). A metal-only change uses the spares and
keeps them and the decaps in place. Each of the 39 groups holds two INVx2,
a BUFx4, two NAND2x1, two NOR2x1, an AND2x2, an OR2x2, an AOI22x1, an
OAI22x1, an XOR2x1 (RVT), an SDFHx1 on ``tx_clk`` and a TIELOx1 whose net
(``spare_*_low``) ties every spare input. Beside each passthrough fence
stand two more SDFHx1 on ``rx_clk`` and a tie. The spare flops are clocked
from their tree, with D, SI and SE tied and Q open, and are on no scan
chain. Every standard cell has a group within 22.5 um.

Its clock insertion delays at the register clock pins, from the sign-off
run's mean arrival at the port registers, are 270.1, 203.4 and 166.2 ps
for ``tx_clk`` and 190.5, 145.8 and 120.8 ps for ``rx_clk`` at SS, TT and
FF. Its functional models carry these reset bounds, in ps before the clock
edge at the pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin and edge
     - SS
     - TT
     - FF
   * - ``tx_rst_n`` rising, falling
     - 502.3, 501.7
     - 363.8, 366.9
     - 293.9, 301.3
   * - ``rx_rst_n`` rising
     - 198.0
     - 139.2
     - 106.9

Its static drop is 1.48% (10.4 mV) on ``VDD`` and 1.88% (13.2 mV) on
``VSS`` at the south-east register file, and its power on the workload at
TT 114.9 mW, both estimates (signoff-revc-3). Its DRC deck ran on 74 of the
die's 368 windows.

Revision C1
-----------

Revision C1 (``cso_revc1``) is revision C with a read side that meets the
latency rule behind dropped packets, laid out afresh with revision C's
settings. Its ports, pins, pin order, outline, budgets, modes and SDCs are
revision C's, and its [frozen] table checks the pins, pin order and outline
against revision C's layout, so the chip takes it in place of revision C
with the same constraints and floorplan. It needs new masks for every
layer. ``make LEVEL=cso_revc1 handoff`` builds its views into
``build/cso_revc1/handoff/`` with the same file names as revision A's, and
adds ``spare_cells.txt`` and ``decap_cells.txt``. It gave SIGNOFF PASS in
run signoff-c1-9, and ``make LEVEL=cso_revc1 handoff-check`` reads its views
back (handoff-8, largest gap 0.83 ps).

Its spares stand in the same 39 groups and three Rx pairs as revision C's,
555 cells of the same types, with 20,981 decap cells. Its clock insertion
delays at the register clock pins, from the sign-off run's mean arrival at
the port registers, are 265.0, 199.5 and 163.3 ps for ``tx_clk`` and
213.3, 163.3 and 135.6 ps for ``rx_clk`` at SS, TT and FF. Its static drop
is 1.54% (10.8 mV) on ``VDD`` and 1.92% (13.4 mV) on ``VSS``, and its
power on the workload at TT 115.3 mW, both estimates (signoff-c1-9). Its
DRC deck ran on 74 of the die's 368 windows.

Compact derivative
------------------

The compact derivative ``cso_compact`` is revision A in a die of 216.486
by 141.480 um (30,628 um2), for a chip floorplan that has no room for
revision A's 225.396 by 151.2 um. It has revision A's logic, cell name,
ports, budgets, modes and pin sides, so it takes the same SDCs, and the
chip uses it in place of revision A, never beside it. It gave SIGNOFF PASS
in run signoff-compact-1. ``make handoff`` builds its views into
``build/cso_compact/handoff/`` with the same file names as revision A's, and
``make handoff-check`` reads them back (largest gap 0.83 ps).

Its pins keep revision A's edges, order and layers, at new places:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Span (um)
     - Edge
   * - Tx in (682 pins)
     - x from 1.068 to 71.120
     - north, western third
   * - Rx out (560 pins)
     - x from 73.212 to 143.248
     - north, middle third
   * - Tx out (552 pins), under the four pair channels
     - x from 18.972 to 166.812
     - south
   * - Tx out handshake and abort
     - x from 17.964 to 18.492
     - south
   * - Rx in (560 pins)
     - x from 77.148 to 108.816
     - south
   * - Counters (32 pins)
     - x from 184.620 to 212.112
     - south
   * - Clocks, resets and scan (38 pins)
     - y from 100.476 to 137.872
     - west

Its clock insertion delays at the register clock pins, from the sign-off
run's mean arrival, are 253.4, 189.7 and 154.6 ps for ``tx_clk`` and 182.8,
139.1 and 114.7 ps for ``rx_clk`` at SS, TT and FF. Its functional models
carry these reset bounds, in ps before the clock edge at the pin:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin and edge
     - SS
     - TT
     - FF
   * - ``tx_rst_n`` rising, falling
     - 533.1, 530.1
     - 392.5, 390.2
     - 314.9, 315.2
   * - ``rx_rst_n`` rising
     - 77.3
     - 58.8
     - 49.5

Its bumps follow the same lattice rule as revision A's, centred on its own
die: 15 VDD bumps at x = 8.24 + 50i and y = 8.24 + 50j um, and 12 VSS bumps
25 um further in both. Its static drop is 1.34% (9.4 mV) on ``VDD`` and
1.77% (12.4 mV) on ``VSS`` at the south-east register file, and its power on
the workload at TT 112.5 mW, both estimates (signoff-compact-1). Its DRC deck
ran on 66 of the die's 330 windows.

Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Revision A (signoff-3)
     - Revision B (signoff-revb-1)
   * - DRC deck, windows of the die checked
     - 74 of 368
     - 74 of 368
   * - DRC markers in rules that stock blocks break too, not judged
     - 38,828 in 14 rules
     - 38,501 in 14 rules
   * - Macros in DRC and LVS
     - black boxes, taken as their LEF pins
     - the same
   * - LVS
     - no deck for the kit. Metal and vias traced to the cells' pins, no
       device extracted
     - the same
   * - Antennas
     - the kit has no antenna rules
     - the same
   * - Timing through the macros, power, drop
     - estimates from typical-only views
     - the same
   * - Glitch power
     - left out (activity from a run without cell delays)
     - the same
   * - Equivalence
     - with ``scan_en`` at 0 only, ``scan_out`` not compared
     - the same
   * - Equivalence of RTL and netlist
     - not a full proof: 264 of 35,963 compare points rest on 20,000
       random cycles
     - the same
   * - Clock-domain crossings
     - structure only, shift mode not searched. The ``tx_rst_n`` entries
       rest on their written reason
     - the same
   * - Fanout
     - not limited by the Liberty or the SDC, so not checked
     - the same
   * - Nets with a non-default rule
     - spacing checked against the LEF's, not the rule's
     - the same
   * - Extraction
     - one set of RC rules for the slow and the fast corner
     - the same
   * - Run record
     - written by release-1, not compared
     - written by release-1, not compared

The windows that the DRC deck leaves out are drawn at random by the
sign-off command. A run with another seed checks others, and the chip's own
full-die DRC should cover the block.
