Latency after a dropped packet
==============================

The first whole sign-off run (signoff-1) failed the bench's errors run on
the RTL and on both netlists, and with it coverage and mutants:

.. code-block:: text

   trace in  cycle 2434 packet 137: 9601 bytes from segment 0
   trace in  cycle 2435 packet 138: 86 bytes from segment 1
   trace out cycle 2441 packet 136: segment 4, latency 158
   trace out cycle 2447 packet 138: segment 1, latency 12
   BENCH FAIL Tx out: packet 138 took 12 cycles, limit 11

Packet 136 was queued behind a 9,600-byte packet and left in cycles 2441
to 2443. Packet 137 was cut as oversize, so packet 138 had to leave by
cycle 2446 (11 cycles after its last beat, which is later than 2 cycles
after packet 136). The read side skipped packet 137 in cycle 2444 and only
then read packet 138's first row. That read waited for a read slot and
landed two cycles later.

Cause and fix
-------------

A skip cost a read because the read side learned of the drop from the
record, and the record arrives about nine cycles after the drop's last
beat, often just as the packet before it leaves. Probing test=errors at
seeds 1 to 20 on the first fix, which read past the drop only once its
record had come, still failed 15 of 20 seeds by one cycle in that way.

The fix, in commits b82d13a and f34d691:

- The ingress marks a packet as cut on the first beat that passes the
  length limit, and the store keeps the marks by sequence number.
- The start queue also keeps, for each start, whether its beat holds the
  end of a packet that is sent, and gives the starts of the three packets
  after the head.
- When the beat two ahead falls in a marked packet, the read goes to the
  first row of the packet after it. A marked head that waits for its
  record reads that row in the meantime.

The first version took the shared beat from the records. That put the
record into the macro address path, and placement missed by 51.5 ps on
``u_backend.gen_column[0].u_sram.u_macro/addr_in[6]``, starting at
``u_checksum.g_lane[0].u_finalize.done_valid``. Taking the flag from the
start queue removed it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (f9cf5fc)
     - First fix (b82d13a)
     - Final (f34d691)
   * - test=errors, own seed
     - fail, 12 cycles
     - pass
     - pass
   * - test=errors, seeds 1 to 20
     - not run
     - 15 of 20 fail
     - 20 of 20 pass
   * - Other nine runs, seeds 0 to 3
     - pass
     - pass
     - pass
   * - Placed setup, tx_clk, SS
     - +56.3 ps (route-1)
     - -51.5 ps
     - +42.9 ps
   * - Placed cells
     - 63,957 (route-1)
     - 65,908
     - 65,587

The seeds were run in Verilator on the bench's own build; the regression
passes at ``SUM_ENGINES`` 2, 3 and 4 in the simulator at f34d691. The
sign-off bench and coverage checks passed at f34d691 (run signoff-func).
