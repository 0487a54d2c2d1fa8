Hand-off read-back as a make target
===================================

Release 1.0's hand-off views, read again, had four faults. The functional
timing models asked less of both reset pins than the bound that the block
was closed to. The read-back of handoff-2 ran on working scripts that were
not kept. The hand-off folders held no routed database, and no shift-mode
model was written. This record covers the fix of all four for release 1.0.1
and the make targets that now read the views back.

Cause and fix
-------------

The functional SDC bounds every path from ``tx_rst_n`` and ``rx_rst_n`` with
``set_max_delay -ignore_clock_latency`` to one period. The tool that writes
the models turns that into an ordinary setup check against the clock pin,
which credits the clock insertion delay at the capturing register, so the
model asked 200 to 220 ps less of ``tx_rst_n`` and about 160 ps less of
``rx_rst_n`` than the bound.

``make handoff`` now fixes this in the session that writes each functional
model, with its one corner, routed database and SPEF loaded
(``flow/reset_bounds.tcl``). With the reset pin's delay at 0 against the
clock pin and no clock uncertainty, it takes the latest arrival plus setup
or recovery time over the register and macro checks that the pin reaches,
for each edge, first with the SDC's bound in force and then with the
exceptions from the pin taken back. The second figure is what the tool
writes. Every entry of the pin's setup table then becomes the table's value
at zero clock slew plus the difference, so the check keeps its dependence on
the reset pin's own slew but not on the clock pin's, as the bound counts no
clock latency. The model as the tool wrote it stays in ``build/cso/models``.

Two cases needed care. The falling edge of ``rx_rst_n`` reaches only the
clear pins of its synchronizer, so the model has no check on it and none is
written. The bound also ends at an input of the Rx synchronizer's output mux
(``_071851_/A2``) without a check. A first version of the script counted that
pin and gave 110.61 ps for ``rx_rst_n`` at SS. Only ends with a capturing
clock are counted now, which gives handoff-2's 87.92 ps.

The hand-off folders now also hold ``cso.odb`` and ``cso.def``, copies of
``6_final.odb`` and ``6_final.def``, and shift-mode models at SS, TT and FF
(``cso_shift_slow.lib``, ``cso_shift_typical.lib``, ``cso_shift_fast.lib``),
each written in a session of its own corner from ``cso_shift.sdc`` without
its ``set_driving_cell`` line.

Runs
----

All three ran on four threads on the layouts that ``make gds eco
THREADS=4`` had just rebuilt from commit 814a3fe (11 min 7 s), with the
scripts of this record on top of commit 2c7e58c.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Result
   * - handoff-3
     - ``make handoff THREADS=4`` (with ``-o`` on each revision's
       ``6_final.*``)
     - 4 min 14 s
     - both hand-off folders, 14 files for revision A and 15 for B
   * - handoff-check-1
     - ``make handoff-check THREADS=4``
     - 1 min 27 s
     - 6 of 6 abstract checks and every timing row within 1 ps, both
       revisions
   * - handoff-faults-1
     - ``make handoff-check-faults THREADS=4``
     - 5 s
     - the check failed on each of its three bad inputs

The copies of the GDS, netlist, SPEF, DEF and database in each hand-off
folder are byte-equal to the routed outputs.

Reset setup at the pin
----------------------

Setup at the reset pins in the slow models, in ps before the clock edge at
the clock pin, with a sharp edge at both pins. "Before" is the tool's own
check of release 1.0 (handoff-2), "after" the model of handoff-3 read back in
handoff-check-1, and the bound is the flow's figure in the same run.

.. list-table::
   :header-rows: 1

   * - Pin and edge
     - A, before
     - A, after
     - A, bound
     - B, before
     - B, after
     - B, bound
   * - ``tx_rst_n`` rising
     - 319.21
     - 529.98
     - 529.98
     - 333.77
     - 544.55
     - 544.55
   * - ``tx_rst_n`` falling
     - 324.68
     - 543.41
     - 543.41
     - 338.63
     - 557.37
     - 557.37
   * - ``rx_rst_n`` rising
     - -75.58
     - 87.93
     - 87.92
     - -60.00
     - 105.60
     - 105.60

The typical and fast models carry their own bounds, in the tables below.

Read-back
---------

``make handoff-check`` runs ``tests/check_handoff.tcl`` in a session for
each revision, mode and corner on each side. The flow side is the routed
database at that corner alone, with its SPEF and the mode's SDC without its
driving cell. The model side is the model as the only cell of a wrapper
with the block's ports, a 4 fF load on each output and no driver. On both
sides every port delay is 0 against its clock pin and the clock uncertainty
is 0. Input checks keep the flow's derate. Clock-to-output and reset gate
arcs are taken without it, as the models carry none, and on the flow side
with the reset pins' exceptions taken back. Each row is the worst over the
named ports. The check fails where model and flow differ by more than
1.0 ps, and where either side has no path for a row. The largest gap seen
was 0.80 ps.

The abstract check reads the LEF into a session that holds the routed
database:

.. code-block:: text

   PASS pins: 2429 in the LEF, 2429 in the layout, 0 missing, 0 extra
   PASS pin_shapes: 2427 signal pins, 0 unlike the layout's
   PASS pin_layers: signal pins on M4, M5, M6, M7
   PASS size: 225.396 by 151.200 um, die 225.396 by 151.200 um
   PASS supply_VDD: 41 straps on M9 in the LEF, 41 in the layout
   PASS supply_VSS: 42 straps on M9 in the LEF, 42 in the layout
   check_handoff: Revision A abstract, 6 passed, 0 failed

Revision B printed the same six lines. The timing tables, model first and
flow second:

.. code-block:: text

   Revision A, func mode, tolerance 1.0 ps
   Timing (ps), model and flow                   SS                  TT                  FF
   tx_clk to tx_out_valid, max                   472.52, 472.03      345.81, 345.43      275.13, 274.66
   tx_clk to tx_out_valid, min                   378.47, 378.56      278.45, 278.47      221.39, 221.42
   tx_in setup                                   75.10, 75.10        36.38, 36.38        16.64, 16.64
   tx_in hold                                    187.65, 187.65      146.43, 146.43      126.40, 126.40
   tx_out_ready setup                            120.89, 120.89      77.47, 77.47        55.68, 55.68
   tx_out_ready hold                             140.36, 140.36      117.93, 117.93      105.47, 105.47
   rx_clk to rx_out_data, max                    374.48, 374.53      266.46, 266.43      204.80, 204.86
   rx_clk to rx_out_data, min                    281.37, 281.55      206.34, 206.41      163.60, 163.70
   rx_in setup                                   -0.41, -0.41        -21.54, -21.54      -29.60, -29.60
   rx_in hold                                    120.13, 120.13      97.94, 97.94        88.08, 88.08
   tx_rst_n to tx_out_valid, max                 183.03, 182.98      132.91, 132.83      105.70, 105.60
   tx_rst_n to tx_out_valid, min                 150.42, 150.44      111.46, 111.48      88.18, 88.21
   rx_rst_n to rx_out_sideband, max              264.60, 264.54      188.45, 188.25      146.81, 146.70
   rx_rst_n to rx_out_sideband, min              210.83, 210.84      153.53, 153.54      121.68, 121.69
   tx_rst_n setup, rising, against the bound     529.98, 529.98      394.15, 394.15      319.69, 319.69
   tx_rst_n setup, falling, against the bound    543.41, 543.41      392.99, 392.98      315.21, 315.21
   rx_rst_n setup, rising, against the bound     87.93, 87.92        63.44, 63.45        50.73, 50.72
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.49 ps (tx_clk to tx_out_valid, max at SS)

   Revision A, shift mode, tolerance 1.0 ps
   Timing (ps), model and flow                   SS                  TT                  FF
   scan_in[13:0] setup, tx_clk                   -69.89, -69.89      -67.45, -67.45      -65.41, -65.41
   scan_in[13:0] hold, tx_clk                    179.74, 179.74      141.80, 141.80      121.23, 121.23
   scan_in[15:14] setup, rx_clk                  187.62, 187.62      114.30, 114.30      70.69, 70.69
   scan_in[15:14] hold, rx_clk                   91.25, 91.25        70.18, 70.18        58.01, 58.01
   scan_out[13:0], max, tx_clk                   479.58, 478.77      344.59, 344.18      269.77, 269.43
   scan_out[13:0], min, tx_clk                   379.24, 379.30      276.46, 276.48      217.94, 217.96
   scan_out[15:14], max, rx_clk                  518.41, 517.80      365.26, 365.03      283.13, 282.85
   scan_out[15:14], min, rx_clk                  394.29, 394.49      281.12, 281.24      216.49, 216.62
   PASS timing_shift: 8 rows at SS, TT, FF, largest gap 0.80 ps (scan_out[13:0], max, tx_clk at SS)

   Revision B, func mode, tolerance 1.0 ps
   Timing (ps), model and flow                   SS                  TT                  FF
   tx_clk to tx_out_valid, max                   493.95, 493.25      361.00, 360.58      287.65, 287.20
   tx_clk to tx_out_valid, min                   361.69, 361.78      270.88, 270.91      217.17, 217.21
   tx_in setup                                   75.08, 75.08        36.36, 36.36        16.63, 16.63
   tx_in hold                                    187.68, 187.68      146.46, 146.46      126.42, 126.42
   tx_out_ready setup                            120.84, 120.84      77.44, 77.44        55.65, 55.65
   tx_out_ready hold                             140.39, 140.39      117.96, 117.96      105.49, 105.49
   rx_clk to rx_out_data, max                    427.24, 427.23      300.87, 300.77      228.58, 228.56
   rx_clk to rx_out_data, min                    294.79, 294.85      213.93, 213.93      167.63, 167.62
   rx_in setup                                   -0.23, -0.23        -21.44, -21.44      -29.53, -29.53
   rx_in hold                                    119.88, 119.88      97.76, 97.76        87.96, 87.96
   tx_rst_n to tx_out_valid, max                 133.31, 133.19      100.62, 100.53      83.35, 83.25
   tx_rst_n to tx_out_valid, min                 109.30, 109.32      83.93, 83.96        69.29, 69.32
   rx_rst_n to rx_out_sideband, max              215.61, 215.59      161.24, 160.98      131.94, 131.87
   rx_rst_n to rx_out_sideband, min              165.70, 165.72      127.60, 127.62      107.21, 107.23
   tx_rst_n setup, rising, against the bound     544.55, 544.55      404.71, 404.71      328.52, 328.52
   tx_rst_n setup, falling, against the bound    557.37, 557.37      403.76, 403.75      324.17, 324.16
   rx_rst_n setup, rising, against the bound     105.60, 105.60      76.02, 76.02        60.79, 60.79
   PASS timing_func: 17 rows at SS, TT, FF, largest gap 0.70 ps (tx_clk to tx_out_valid, max at SS)

   Revision B, shift mode, tolerance 1.0 ps
   Timing (ps), model and flow                   SS                  TT                  FF
   scan_in[13:0] setup, tx_clk                   -69.84, -69.84      -67.42, -67.42      -65.44, -65.44
   scan_in[13:0] hold, tx_clk                    179.83, 179.83      141.86, 141.86      121.23, 121.23
   scan_in[15:14] setup, rx_clk                  188.31, 188.31      114.73, 114.73      70.98, 70.98
   scan_in[15:14] hold, rx_clk                   94.58, 94.58        73.70, 73.70        61.83, 61.83
   scan_out[13:0], max, tx_clk                   479.52, 478.72      344.56, 344.15      269.74, 269.41
   scan_out[13:0], min, tx_clk                   379.28, 379.34      276.50, 276.51      217.96, 217.98
   scan_out[15:14], max, rx_clk                  518.22, 517.61      365.15, 364.91      283.06, 282.77
   scan_out[15:14], min, rx_clk                  439.79, 439.91      311.64, 311.74      235.08, 235.18
   PASS timing_shift: 8 rows at SS, TT, FF, largest gap 0.80 ps (scan_out[13:0], max, tx_clk at SS)

Every figure that handoff-2 also measured agrees with it within 0.01 ps on
both sides, apart from the reset setups, which are the fix. The largest
gaps are in the clock-to-output maxima. The shift models hold no check on
``scan_en`` or ``scan_mode``, which case analysis fixes in that mode, so
their rows in the integration notes still come from handoff-2.

Bad inputs
----------

``make handoff-check-faults`` writes two bad views from revision A's with
``tests/cases/handoff_faults.tcl`` and runs the check on them at SS. The
third bad input is the slow model as the tool wrote it, before the bound,
which is the fault described above. The target fails if the check
passes any of them or misses the faulty pin or arc.

.. code-block:: text

   handoff_faults: tx_in_data[5] moved 1.0 um east in build/cso/handoff-faults/cso_pin_moved.lef
   handoff_faults: tx_clk to tx_out_valid 2.0 ps later in 2 groups of build/cso/handoff-faults/cso_slow_arc_moved.lib
   FAIL pin_shapes: 2427 signal pins, 1 unlike the layout's, such as tx_in_data[5] (M7 2.600 151.130 2.632 151.200 against M7 1.600 151.130 1.632 151.200)
   check_handoff: Revision A, pin moved abstract, 5 passed, 1 failed
   FAIL tx_clk to tx_out_valid, max at SS: model 474.52, flow 472.03, 2.49 ps apart
   FAIL tx_clk to tx_out_valid, min at SS: model 380.47, flow 378.56, 1.92 ps apart
   FAIL timing_func: 2 figures missing or past 1.0 ps; 17 rows at SS, largest gap 2.49 ps (tx_clk to tx_out_valid, max at SS)
   FAIL tx_rst_n setup, rising, against the bound at SS: model 319.21, flow 529.98, 210.77 ps apart
   FAIL tx_rst_n setup, falling, against the bound at SS: model 324.68, flow 543.41, 218.73 ps apart
   FAIL rx_rst_n setup, rising, against the bound at SS: model -75.58, flow 87.92, 163.50 ps apart
   FAIL timing_func: 3 figures missing or past 1.0 ps; 17 rows at SS, largest gap 218.73 ps (tx_rst_n setup, falling, against the bound at SS)
   handoff_check_faults: PASS the check fails on a moved pin, a moved arc and the models without the bound

The target's own guard was tried once each way by hand. With the pin moved
by 0 um it stopped with "handoff check passed a LEF with a pin moved", and
with the arc moved by 0.5 ps (a gap of 0.99 ps) with "handoff check passed
the arc_moved model".

What failed on the way
----------------------

The first ``make handoff`` of this work re-streamed revision A's
``6_final.gds``, because commit cecca9c had changed ``flow/stream_gds.py``
after the layouts were built. Its DEF, database, netlist and SPEF were not
touched. The later runs held every ``6_final.*`` file of both revisions with
make's ``-o``, so revision B's GDS is still the one streamed before that
commit. Two further attempts stopped early, one on a script error and one
because make matched the shift models to the functional rule. Both were
mended before handoff-3, which started from empty hand-off folders.

Not checked
-----------

* The LEF's obstructions, and the GDS, netlist, SPEF, DEF and database
  beyond their byte comparison with the routed outputs.
* Each model at slews other than zero at its pins and loads other than
  4 fF, its pin capacitances, its slew and capacitance limits, its minimum
  periods and pulse widths, and its arcs from ``tx_rst_n`` to
  ``tx_in_ready`` and ``tx_out_abort``.
* Each row is the worst over its ports, so a single port whose model and
  flow differ, while the bus's worst agrees, is not caught.
* ``scan_en`` and ``scan_mode`` in shift mode, and the reset pins in shift
  mode, which the shift models time as ordinary inputs.
* Both sides of the timing check use the same timer, so a fault that it
  makes on both sides alike is not caught. No flat timing at a top level
  was run.
