Hand-off views of both revisions
================================

``make handoff`` has built the views of both routed layouts. Revision A is
route-3's layout (setup +16.5 ps at SS and hold +4.9 ps at FF in the flow),
and revision B is the ECO on it (658 of 75,501 instances changed, setup
+18.8 ps at SS and hold +6.1 ps at FF). We read both sets back as in Hand-off
views, with working scripts that are not kept in the repository. They ran in
the layout tool on four threads, with one corner loaded in each session, and
each session took 1 to 18 s. The netlist, SPEF and GDS in each hand-off
folder are byte-equal to the routed outputs, and each SDC to its file in
``constraints/``.

Abstract
--------

Each LEF was read into a session that holds its own routed database.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Pins in the LEF and the layout
     - 2,429 and 2,429
     - 2,429 and 2,429
   * - Signal pin shapes unlike the layout's
     - 0
     - 0
   * - Signal pin layers
     - M4 to M7
     - M4 to M7
   * - ``VDD`` and ``VSS`` straps on M9
     - 41 and 42, equal to the layout's
     - 41 and 42, equal to the layout's
   * - Size
     - 225.396 by 151.2 um, the die
     - 225.396 by 151.2 um, the die
   * - ``rx_out_*`` pins on the north edge
     - 560, x from 76.176 to 149.216 um
     - 560, x from 151.296 to 224.352 um

The eastern third of the north edge begins at x = 150.264 um, so all of
revision B's exits lie in it. They keep revision A's order from west to
east, and the other 1,869 pins of revision B's LEF are identical to revision
A's. Both LEFs still carry the implant layers among their obstructions.

Timing models
-------------

Each model was read into a wrapper with one ``cso`` instance, port delays of
0, a 4 fF load and propagated clocks. The flow side is the routed block at
the same corner alone with its SPEF and the model's SDC (the functional SDC
without its driving cell), with every port delay set to 0 against the clock
pin and no clock uncertainty. The input checks keep the derate, while the
clock-to-output and reset arcs are compared without it. Output figures are
the worst over the named bus. Figures in ps, model first and flow second:

.. list-table:: Revision A
   :header-rows: 1

   * - Timing
     - SS
     - TT
     - FF
   * - ``tx_clk`` to ``tx_out_valid``, max
     - 472.52, 472.03
     - 345.81, 345.43
     - 275.13, 274.66
   * - ``tx_clk`` to ``tx_out_valid``, min
     - 378.47, 378.56
     - 278.45, 278.47
     - 221.39, 221.42
   * - ``tx_in`` setup
     - 75.10, 75.10
     - 36.38, 36.38
     - 16.64, 16.64
   * - ``tx_in`` hold
     - 187.65, 187.65
     - 146.43, 146.43
     - 126.40, 126.40
   * - ``rx_clk`` to ``rx_out_data``, max
     - 374.48, 374.53
     - 266.46, 266.43
     - 204.80, 204.86
   * - ``rx_clk`` to ``rx_out_data``, min
     - 281.37, 281.55
     - 206.34, 206.42
     - 163.60, 163.70
   * - ``tx_rst_n`` to ``tx_out_valid``, max
     - 183.03, 182.98
     - 132.91, 132.83
     - 105.70, 105.60
   * - ``tx_rst_n`` to ``tx_out_valid``, min
     - 150.42, 150.44
     - 111.46, 111.48
     - 88.18, 88.21
   * - ``rx_rst_n`` to ``rx_out_sideband``, max
     - 264.60, 264.54
     - 188.45, 188.25
     - 146.81, 146.70
   * - ``rx_rst_n`` to ``rx_out_sideband``, min
     - 210.83, 210.84
     - 153.53, 153.54
     - 121.68, 121.69

.. list-table:: Revision B
   :header-rows: 1

   * - Timing
     - SS
     - TT
     - FF
   * - ``tx_clk`` to ``tx_out_valid``, max
     - 493.95, 493.25
     - 361.00, 360.58
     - 287.65, 287.20
   * - ``tx_clk`` to ``tx_out_valid``, min
     - 361.69, 361.78
     - 270.88, 270.91
     - 217.17, 217.21
   * - ``tx_in`` setup
     - 75.08, 75.08
     - 36.36, 36.36
     - 16.63, 16.63
   * - ``tx_in`` hold
     - 187.68, 187.68
     - 146.46, 146.46
     - 126.42, 126.42
   * - ``rx_clk`` to ``rx_out_data``, max
     - 427.24, 427.23
     - 300.87, 300.77
     - 228.58, 228.56
   * - ``rx_clk`` to ``rx_out_data``, min
     - 294.79, 294.85
     - 213.93, 213.93
     - 167.63, 167.62
   * - ``tx_rst_n`` to ``tx_out_valid``, max
     - 133.31, 133.19
     - 100.62, 100.53
     - 83.35, 83.25
   * - ``tx_rst_n`` to ``tx_out_valid``, min
     - 109.30, 109.32
     - 83.93, 83.96
     - 69.29, 69.32
   * - ``rx_rst_n`` to ``rx_out_sideband``, max
     - 215.61, 215.59
     - 161.24, 160.98
     - 131.94, 131.87
   * - ``rx_rst_n`` to ``rx_out_sideband``, min
     - 165.70, 165.72
     - 127.60, 127.62
     - 107.21, 107.23

Every model figure above is within 0.7 ps of the flow. Revision A's figures
are those of Hand-off views again. In revision B the longer way to the
eastern exits adds about 53 ps to ``rx_out_data`` at SS.

Reset checks
------------

The models also hold a setup check on each reset pin, and these do not
match the block's constraints. The functional SDC bounds every path from a
reset pin with ``set_max_delay`` and ``-ignore_clock_latency``, one period
from the pin. The model turns that into an ordinary setup check against the
clock pin, which credits the block's clock insertion delay. Timed as
ordinary paths without the bound, the flow gives the model's slack exactly
(616.32 ps for ``tx_rst_n`` and 1,075.58 ps for ``rx_rst_n``, revision A at
SS). Setup at the pin in ps, against the block's own bound:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - ``tx_rst_n``, model
     - ``tx_rst_n``, bound
     - ``rx_rst_n``, model
     - ``rx_rst_n``, bound
   * - A, SS
     - 324.68
     - 543.41
     - -75.58
     - 87.92
   * - A, TT
     - 233.26
     - 394.15
     - -60.15
     - 63.45
   * - A, FF
     - 187.09
     - 319.69
     - -50.33
     - 50.72
   * - B, SS
     - 338.63
     - 557.37
     - -60.00
     - 105.60
   * - B, TT
     - 243.81
     - 404.71
     - -48.73
     - 76.02
   * - B, FF
     - 195.91
     - 328.52
     - -41.04
     - 60.79

A top level that times the resets against the models therefore gets 101 to
219 ps more room than the block was closed to. The arcs from the reset pins
to the port gates are not affected.

Minimum period at FF
--------------------

The fast model gives 569.9 ps as the least period of ``tx_clk``. In a
session with the fast corner alone and the functional SDC as handed off, the
routed block gives the same figure:

.. list-table::
   :header-rows: 1

   * - Revision
     - Model
     - Least period, register paths
     - Worst ``tx_clk`` setup slack, FF alone
     - The same, both corners loaded
   * - A
     - 569.91
     - 569.91 (941 less 371.09)
     - 270.38
     - 256.48 (256.5 in the routed report)
   * - B
     - 569.90
     - 569.90 (941 less 371.10)
     - 197.52
     - 183.62 (183.6 in the routed report)

.. code-block:: text

   tx_clk period_min = 569.91 fmax = 1754.67        revision A, FF alone
      0.00  158.72 v input external delay           tx_rst_n, FF alone
      0.00  172.62 v input external delay           tx_rst_n, both corners

The least period counts register paths only, with clock uncertainty and
derate, and both revisions share its worst path, from
``u_buffer_read.head_seq[1]`` to the address pin of column 2's buffer macro.
That figure rests on the macro's typical view, so it is an estimate. The
worst setup slack at FF is on another path, the reset bound from
``tx_rst_n`` to ``tx_out_abort``, which the least period leaves out. That is
why 941 ps less the routed report's fast slack (684.5 ps for revision A)
does not give the model's figure. The port delays count from a register near
the mean clock arrival, and with both corners loaded that register is chosen
from both corners' latencies, so its arrival at FF is 13.9 ps later and the
bound's slack 13.9 ps smaller. The slow models agree in the same way, as
924.49 ps for revision A is 941 ps less its register slack of 16.51 ps, and
919.88 ps for revision B is 941 ps less 21.12 ps. Revision B's worst slack at SS
(17.70 ps alone, 18.8 ps in the routed report) is again the ``tx_rst_n``
bound.

Scan shift
----------

The table below gives the shift-mode port timing that the chip needs for its
test paths. Both routed layouts were timed at SS and FF with
``cso_shift.sdc`` less its driving cell, with port delays of 0 against the
clock pins and no clock uncertainty. Setup and hold are required times at
the pin and keep the derate, and the clock-to-output figures carry none.
Figures in ps, worst over the chains of each clock:

.. list-table::
   :header-rows: 1

   * - Timing
     - Clock
     - SS, A
     - SS, B
     - FF, A
     - FF, B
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
   * - ``scan_out[13:0]``, max
     - ``tx_clk``
     - 478.77
     - 478.72
     - 269.43
     - 269.41
   * - ``scan_out[13:0]``, min
     - ``tx_clk``
     - 379.30
     - 379.34
     - 217.96
     - 217.98
   * - ``scan_out[15:14]``, max
     - ``rx_clk``
     - 517.80
     - 517.61
     - 282.85
     - 282.77
   * - ``scan_out[15:14]``, min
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
turn, with the other held high, and ``scan_mode`` reaches no ``rx_clk``
register. The port driver was left out as for the timing models, because
it also delays the clock pins (with it, revision A's ``scan_out[13:0]``
maximum at SS is 492.71 ps).

A shift-mode model written the same way as the functional ones, from the
shift SDC less its driving cell, matched this table at SS and FF in both
revisions, exactly for ``scan_in`` and within 0.8 ps for ``scan_out``. It
holds no check on ``scan_en`` or ``scan_mode``, because their case values
fix them, so the control rows would still be needed beside it. We propose
``cso_shift_slow.lib`` and ``cso_shift_fast.lib`` as further hand-off views.
They are not built yet.

Not checked
-----------

The GDS, netlist and SPEF were only compared byte for byte with the routed
outputs. The models' checks on ``rx_in_*`` and ``tx_out_ready`` were not
compared with the flow, nor were the resets in shift or the typical corner
in shift. The models' reset checks are left as they are. No flat timing at a top level
was run.
