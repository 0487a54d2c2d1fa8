Hand-off views
==============

``make handoff`` wrote the views of route-3's layout (rebuilt at 05e2d0b,
setup +16.5 ps at SS and hold +4.9 ps at FF in the flow, no router
violation) in 48 s on four threads. They were then read back with working
scripts that are not kept in the repository.

The LEF, read into a session that holds the routed database, has 2,429
pins against the layout's 2,429 terminals (2,427 signal pins, ``VDD`` and
``VSS``), every pin shape equal to the layout's, signal pins on M4 to M7,
41 ``VDD`` and 42 ``VSS`` straps on M9, and a size of 225.396 by 151.2 um,
the die.

Each Liberty model was read into a wrapper with one ``cso`` instance and
port delays of 0, and compared with the flow's timing of the routed block
at the same corner, loaded alone with its SPEF. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``tx_clk`` to ``tx_out_valid``, max and min, model
     - The same, flow without derate
     - ``tx_in`` setup and hold, model
     - The same, flow
   * - SS
     - 472.52, 378.47
     - 472.03, 378.56
     - 75.10, 187.65
     - 75.10, 187.65
   * - TT
     - 345.81, 278.45
     - 345.43, 278.47
     - 36.38, 146.43
     - 36.38, 146.43
   * - FF
     - 275.13, 221.39
     - 274.66, 221.42
     - 16.64, 126.40
     - 16.64, 126.40

The fast model's clock-to-output is its own (275 ps, not the slow 472 ps),
so hold at the top is not hidden. The slow model's minimum period for
``tx_clk`` is 924.49 ps, which is 941 ps less the routed slack of 16.5 ps.
The clock-to-output arcs leave out the 5% derate (495.64 ps at SS with it),
the input checks keep it and leave out clock uncertainty, and the port
driving cell, left out of the models' SDC, adds about 14 ps at SS (485.97
against 472.03 ps in the flow).

Not settled: the fast model's minimum period for ``tx_clk`` (569.9 ps) was
not matched against the routed report, whose fast slack comes from a
session with both corners loaded. No shift-mode model is written. The LEF
carries the implant layers among its obstructions (3.9 MB).
