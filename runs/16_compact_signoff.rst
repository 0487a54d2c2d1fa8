Compact derivative sign-off
===========================

The compact derivative's routed layout (build compact-3, settings of commit
42c8eef) gave SIGNOFF PASS in its first whole run of the sign-off command
(run signoff-compact-1, ``signoff run signoff/cso_compact.toml -j 6
--record``, 62 min 39 s on a machine that was also running other builds).
It ran in a work tree placed beside the locked copies, so the lock check
judged all three levels' limits. The run wrote the derivative's 17 figures
into ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1401 s
   PASS  ir           2 of 2 items passed, 2587 s
   PASS  drc          3 of 3 items passed, 3046 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 35307 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3260 s
   PASS  clocks       16 of 16 items passed, 3740 s
   figures: bench_throughput_gbps=544.1 bench_latency_cycles=11 die_area_um2=30628 power_mw=112.47 setup_slack_ns=0.019941 hold_slack_ns=0.006146
   SIGNOFF PASS cso_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Revision A (release-1)
     - Compact derivative (signoff-compact-1)
   * - Die
     - at most 30,670 um2 for the derivative
     - 225.4 x 151.2 um, 34,080 um2
     - 216.5 x 141.5 um, 30,628 um2 (1.53:1)
   * - Setup, func SS
     - 0 ps
     - +25.8 ps
     - +19.9 ps
   * - Hold, FF, both modes
     - 0 ps
     - +4.5 ps
     - +6.1 ps
   * - Clock skew, port skew (tx_clk, SS)
     - port skew at most 47 ps
     - 26.7 ps, 14.2 ps
     - 25.5 ps, 13.1 ps
   * - Static drop, VDD and VSS (estimate)
     - 3% per rail
     - 1.50%, 1.89%
     - 1.34% (9.4 mV), 1.77% (12.4 mV)
   * - Power on the workload at TT (estimate)
     - recorded
     - 112.4 mW
     - 112.5 mW
   * - Routed cells, cell area
     - ceiling 100,000
     - 72,464, 10,388.4 um2
     - 71,926, 10,347.3 um2
   * - Utilization at placement (floorplan check)
     - 52% for revision A, 62% +/- 3 for the derivative
     - 52.1%
     - 61.5%
   * - DRC beyond stock classes, LVS
     - none, clean
     - 0, pass
     - 0 (66 of 330 windows), pass
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 99.7%, 98.6%; 93.3%, 90%
     - 99.7%, 98.6%; 93.3%, 90%
   * - Bench throughput, latency
     - at least 544 Gb/s, at most 11 cycles
     - 544.1 Gb/s, 11
     - 544.1 Gb/s, 11

The worst VDD drop lies at a macro clock buffer beside the register files
(202.8, 45.1 um) and the worst VSS drop at the south-east register file
(208.4, 29.5 um), the same corner that set revision A's. The four mutant
survivors are the same four as in revision A, since the RTL and the bench
are the same.

The setup figure at sign-off is 6.5 ps better than the flow's routed report
(+13.4 ps) and 27.4 ps better than at global route, as revision A's was.
The worst hold path at FF is in both modes the same +6.1 ps.

Our own checks
--------------

On the routed netlist of compact-3, with the targets of the Makefile's
``signoff-level``:

.. code-block:: text

   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def (7 s)
   fourstate: PASS RTL 0 unknown in 590 Tx and 556 Rx cycles, 1_synth 0 unknown in 590 Tx and 556 Rx cycles, 6_final 0 unknown in 590 Tx and 556 Rx cycles (14 s)
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 17.3% of 71926 cells, limit 25% (6 s)
   check_floorplan: 43 passed, 0 failed            (placed layout, utilization 61.5%)
   check_floorplan: 42 passed, 0 failed            (routed layout, utilization printed, 65.2%)

The routed floorplan check first failed on chain 7 with 283 flops on no
chain, while the scan shift simulation shifted all 708 flops of that chain.
Hold repair had put more than eight delay cells into one link, and the
check followed a link through at most eight. It now follows up to 32, and
passes.

The SLVT share rose from 10.1% in revision A to 17.3%, because repair in the
denser die swapped more cells to SLVT, still under the 25% limit.

Not run
-------

This run is not the release run: ``make signoff`` in a clean clone of all
three levels is recorded in the runs record of its release. The DRC deck
ran on 66 of the die's 330 windows, as the command draws them, and the other
windows are unchecked. Hand-off views of the derivative were not built in
this run.

.. image:: cso_compact_final.png
   :width: 600

The routed layout, with M1 to M5 and the upper mesh hidden.
