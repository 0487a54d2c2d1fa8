Gallery-CSO integration notes
=============================

The chip has two ports and one ``cso`` on each transmit path. Each copy is a
flat hard block with its own clock trees and power grid. What is seen at the
ports is given in Gallery-CSO interface; this page lists what the chip's top
level must provide and what it gets.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Period
     - Notes
   * - ``tx_clk``
     - 941 ps
     - The block's own tree starts at the pin. Port budgets count from the
       mean clock arrival at the port registers
   * - ``rx_clk``
     - 1,000 ps
     - Asynchronous to ``tx_clk``. Only the passthrough uses it
   * - ``tx_rst_n``, ``rx_rst_n``
     - async
     - Active low. Each is synchronized inside the block, and its port gates
       act at once on assertion

Both clocks run at 10 ns from the tester in scan shift, with ``scan_mode``
and ``scan_en`` high. In functional operation both are held low.

Port budgets
------------

The block meets the budgets below with every minimum delay at 0 ps, so each
side is hold-clean against an ideal neighbour. Ports are timed with a
``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - Ports
     - Edge
     - Revision A
     - Revision B
   * - ``tx_in_*`` inputs
     - North, western third
     - 375 ps
     - 375 ps
   * - ``tx_in_ready``
     - North, western third
     - 375 ps
     - 375 ps
   * - ``tx_out_*`` outputs
     - South
     - 395 ps
     - 490 ps
   * - ``tx_out_ready``
     - South
     - 375 ps
     - 470 ps
   * - ``rx_in_*``
     - South, middle third
     - 450 ps
     - 450 ps
   * - ``rx_out_*``
     - North
     - 450 ps, middle third
     - 500 ps, eastern third
   * - Clocks, resets, scan
     - West
     - 375 ps (scan 3 ns in shift)
     - unchanged

Revision B moves the ``rx_out_*`` pins to the eastern third of the north
edge in the same order, and nothing else at the boundary.

Power
-----

One domain, ``VDD`` and ``VSS``, on an M8 and M9 mesh that the chip's bumps
feed directly. The static drop inside the block is held to 3% per rail with
feed points at a 50 um pitch for each rail on M9. The chip's own drop down to
the bumps adds to this, so the chip's budget must leave room for it. Signals
use M1 to M7 only, so the chip may route over the block on M8 and M9 only
where its own grid allows.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/cso/handoff/`` from the
routed block, and builds the block first where it is missing or out of date.
The views are of revision A, since the revision-B ECO is not started.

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
   * - ``cso_slow.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - ``cso_typical.lib``
     - Timing model at TT, 0.70 V, 25 C
   * - ``cso_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
   * - ``cso.v``
     - Routed netlist, without fill cells
   * - ``cso.spef``
     - Extracted parasitics of the routed layout
   * - ``cso_func.sdc``, ``cso_shift.sdc``
     - Constraints of the functional and scan shift modes

Each timing model is written from the routed layout and its SPEF in a session
that loads its own corner alone. With several corners loaded, the fast model
would take the slow corner's clock-to-output and hide hold misses at the top.
The models are written from the functional SDC less its ``set_driving_cell``
line, because the model would otherwise count the clock port's driver into
every arc (about 14 ps at SS). They describe the functional mode only.

The models hold setup and hold checks at the inputs and clock-to-output arcs
at the outputs, all against the ``tx_clk`` or ``rx_clk`` pin, with the
block's own clock insertion delay inside them. The clock-to-output arcs carry
no OCV derate, so the chip's derate on cell delays covers them as it covers
any cell. The checks at the inputs keep the block's derate (5%, and 10% on
the macros) and leave out clock uncertainty, which the chip's own SDC adds.

Both memory macros have a typical view only, so the slow and fast models use
it too. Figures that rest on paths through the macros are therefore
estimates.

The chip places ``cso`` from the LEF, times the top against the three models,
and merges the GDS. The models are a summary, so the chip's final timing
should also be run flat, with ``cso.v`` and ``cso.spef`` read into the
block's instance (``read_spef -path``). The two SDCs are the block's own, and
give the budgets it was closed to in each mode. They take those budgets from
the mean clock arrival at the registers through the Tcl procedures that the
sign-off command installs, so a timer that reads them must be able to source
it.
