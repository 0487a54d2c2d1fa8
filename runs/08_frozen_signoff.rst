Whole sign-off of the frozen RTL
================================

route-3 is the layout of commit 52ee29f: the frozen RTL (f34d691), the Tx
out handshake west of segment 0 (6884d60) and the new power grid. It was
built with ``make gds`` in about five minutes on eight threads, and
signoff-3 ran the whole sign-off command on it with ``--record`` in 38
minutes on eight cores. The verdict was SIGNOFF PASS, with 28 checks passed
and frozen, antenna, rebuilt, levels, faults and record not applicable
(record because the run wrote ``runs/signoff.csv`` rather than comparing
with it). signoff-2 ran the same command on route-2, which had the old
grid, and failed only the static drop and M6.W.2.

``make signoff THREADS=6`` then rebuilt the block in a clean clone of
commit a494fc9, ran the command and our own checks in 49 min 37 s, and gave
SIGNOFF PASS with 27 checks passed (lock was not applicable there, having
no locked copy to compare with) and a ``runs/signoff.csv`` equal to
signoff-3's, figure for figure. Our own checks passed as below.

Verdict lines
-------------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 440 s
   PASS  crossings    5 of 5 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 885 s
   PASS  routing      6 of 6 items passed, 935 s
   PASS  bench        14 of 14 items passed, 935 s
   PASS  power        4 of 4 items passed, 1166 s
   PASS  gatesim      20 of 20 items passed, 1286 s
   PASS  ir           2 of 2 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 1415 s
   PASS  rtl          7 of 7 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  clocks       16 of 16 items passed, 2267 s
   SIGNOFF PASS cso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

Slack in ps from the slack check, by mode and corner (signoff-3):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst setup path
   * - func, SS
     - +25.8
     - +17.0
     - ``u_buffer_read.head_seq[2]`` to ``gen_column[2]`` macro ``addr_in[1]``
   * - func, TT
     - +189.7
     - +11.5
     - the same path
   * - func, FF
     - +258.1
     - +4.5
     - ``tx_rst_n`` to ``tx_out_abort`` (output)
   * - shift, SS to FF
     - +3,370 or more
     - +4.5 at FF
     - ``tx_rst_n`` to ``tx_in_ready`` (output)

The worst hold at FF runs from write staging to a buffer macro's data
input (``gen_stage[1].gen_low[0].low[53]`` to ``wd_in[53]``). The setup
path at SS is the read address, from the head's sequence number through
the record choice. The tightest port path is ``rx_rst_n`` to
``rx_out_sideband[33]`` at +56.1 ps (SS).

Clocks: ``tx_clk`` arrives at 250.4 ps on average at SS and ``rx_clk`` at
189.1 ps, with 26.7 ps of skew and at most 14.2 ps of port skew (limit
47 ps), and a clock slew of 33.1 ps (limit 60 ps).

Congestion, DRC, drop and power
-------------------------------

- Global routing had no overflow. The tightest spot was (110.6, 12.5) to
  (112.9, 14.8) um at the mouth of the passthrough's input band, 116% of
  what detailed routing can fill, with 1.2% of the die above 100%.
  Detailed routing left no violation, and the routing check found 0 opens
  and 0 shorts in 78,130 signal nets, with 678,385 um of wire.
- DRC: 0 violations in 258 rules. The deck ran on 74 of the die's 368
  windows, as the command chooses, and the other windows were not checked.
  38,828 markers lie in 14 rules that stock blocks break too.
- Static drop: 1.50% (10.5 mV) on VDD at ``rebuffer2364`` (162.4, 30.0) and
  1.89% (13.2 mV) on VSS at the south-east register file, limit 3%, fed at
  360 and 330 points under the bump pads.
- Power on the workload at TT: 112.4 mW. The power report's groups are
  macros 77.7 mW, sequential 16.7 mW, combinational 12.2 mW, clock 5.8 mW
  and pads 0 mW. The macros' 77.7 mW are 47.7 mW from their typical
  Liberty views (about 3.0 mW for each buffer macro and 5.8 mW for each
  register file) and the specification's 30.0 mW added to them (3 mW for
  each of the eight buffer macros and 1.5 mW for each of the four register
  files). These figures rest on typical-only macro views and are estimates.
  The groups were read again from run power-a1, the sign-off command's
  power check alone on revision A's rebuilt layout (112.35 mW).

Own checks on route-3
---------------------

.. code-block:: text

   scan_shift: PASS 16 chains, 11036 flops of lengths 560-709, 6_final.def
   fourstate: PASS RTL, 1_synth, 3_place and 6_final, 0 unknown in 590 Tx and 556 Rx cycles
   slvt_share: PASS 1_synth.v 14.0% of 59155 cells, 6_final.v 10.1% of 72464 cells, limit 25%

Each also failed as it should on its bad inputs in ``tests/cases``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (69b471c)
     - signoff-2 (6884d60)
     - signoff-3 (52ee29f)
   * - Checks failing
     - ir, drc, bench and four more
     - ir, drc, record
     - none
   * - Setup, func SS
     - +47.7 ps
     - +22.9 ps
     - +25.8 ps
   * - Hold, FF
     - +3.7 ps
     - +4.5 ps
     - +4.5 ps
   * - Static drop VDD / VSS
     - 16.5% / 10.2%
     - 16.5% / 10.1%
     - 1.50% / 1.89%
   * - M6.W.2 markers
     - 136
     - 132
     - 0
   * - Power
     - 113.0 mW
     - 112.0 mW
     - 112.4 mW
   * - Cell area
     - 10,131 um2
     - 10,297 um2
     - 10,388 um2

Setup fell by about 22 ps against route-1, mostly because the backend's
read address now also chooses between stepping over a dropped packet and
the plain read ahead. Hold at FF stays thin, at 4.5 ps.
