Mutants
=======

The mutants check can't run in the tree while the errors run fails, so it
was run on a scratch copy in which only the errors run's latency bound was
set aside (commit 355d5c5 for the bench and RTL). Before the lanes run and
the per-cycle counter checks were added, the bench caught 25 of 30 drawn
mutants and 18 of 20 in control logic. After them it caught 28 of 30 and
18 of 20, which meets both bars.

Four survive, and none of them changes a port output under inputs that keep
the Tx in framing rules:

* Lane 1's CRC shift-back with a group-count bit inverted
  (``cso_finalize.sv``). The entry differs only for 4 or 6 groups of 8
  bytes, and lane 1 only finishes a packet that started in the same beat at
  segment 1 or later, whose coverage ends at beat byte 40 or later, so the
  shift is at most 24 bytes.
* Bit 0 of slice 1's outer L3 position stuck (``cso_lane_mask.sv``). It
  matters only for an odd offset, and such a packet passes unchanged as bad
  either way.
* A store bank's "nothing available" term stuck at 1
  (``cso_desc_store.sv``). A bank with records waiting fetches every cycle,
  so a queue entry or a fetch is always there when the term would count.
* Insertion's ownership register never loading (``cso_insert.sv``). The
  mutant runs start from all ones, which lets every field through, and a
  good record never has a field outside its own packet.

Checks of the arguments
-----------------------

Each of the four is equivalent on every state that the design reaches from
reset, so no test can catch it. Instead the bench now checks the condition
that each argument rests on, with four checks in ``tb/cso_rtl_checks.sv``
that are bound to the RTL's modules by type:

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Survivor
     - Check
     - Bound to
     - Seen to fail on
   * - 0, lane 1's shift-back
     - A CRC that lane 1 writes was moved back by at most 3 groups of 8
       bytes
     - ``cso_checksum``
     - ``rtl_check_crc_back.patch``, test=lanes
   * - 28, slice 1's L3 bit 0
     - A packet whose outer level is used and whose outer L3 is odd is bad
     - ``cso_finalize``
     - ``rtl_check_odd_offset.patch``, test=lanes
   * - 92, nothing available
     - A bank with records waiting in its register files has one queued or
       on its way
     - ``cso_desc_store``
     - ``rtl_check_fetch.patch``, test=backpressure
   * - 107, ownership register
     - Every field that insertion loads lies in a segment of its own packet
     - ``cso_insert``
     - ``rtl_check_field_owner.patch``, test=workload

The checks can't go into ``cso_tb.sv``, because the sign-off bench must not
reach inside the design. With the binds there, the design check failed:

.. code-block:: text

   fail bench/inside: 4 places where the bench reaches inside the design:
        tb/cso_tb.sv:2218 bind cso_checksum, tb/cso_tb.sv:2226 bind cso_finalize,
        tb/cso_tb.sv:2235 bind cso_desc_store, tb/cso_tb.sv:2243 bind cso_insert

So only our own RTL runs compile them: the file is in the bench list of
``make sim``, and the mutants-2 run below came before that.
Gate-level runs leave them out, since a flat netlist has none of these
modules, and so do the mutant runs, which simulate a flattened copy of the
RTL. The checks therefore catch no mutant, and the four stay survivors in
the check's count.

``tests/cases/rtl_check_faults.sh`` (``make rtl-checks-faults``) applies
each patch to a copy of ``rtl/`` and runs the one test named above in
Verilator (run check-faults).
Each check failed first, ahead of the bench's own port checks:

.. code-block:: text

   crc_back: ... BENCH FAIL lane 1 moved a CRC back by 7 groups of 8 bytes
   odd_offset: ... BENCH FAIL a packet with outer L3 offset 1 was not found bad
   fetch: ... BENCH FAIL store bank 0 has 1 records waiting, none queued and none fetched
   field_owner: ... BENCH FAIL field 1 of packet 0 in the beat lands in segment 7, outside its packet

The simulator failed the same four copies on the same checks.

The odd-offset copy first passed every run, and all ten runs of the bench
before this change pass on it too, because every packet with an odd outer
L3 that the bench sent also broke another rule. The lanes run now sends
224 IPv4 packets in slice 1 whose only fault is an L3 one byte late, at
every odd byte of the beat. On that copy the bench without the checks now
fails at the port:

.. code-block:: text

   lanes: FAIL Tx out: packet 857 byte 10 is 0a, expected cf (segment 2, descriptor 13e7643cfe1601e1)

In the ten runs with the checks (run bench-checks, in the simulator, on a
copy of the checks that counts), lane 1 wrote a CRC 52 times in test=lanes
and 9 times in test=config, moved back by at most 3 groups. An odd outer L3 with the outer level used
reached finalization 354 times, 224 of them in test=lanes. Banks held
records waiting in 67,155 bank-cycles, most of them in test=backpressure,
and insertion loaded 11,741 fields.

The ownership register can't change a Tx out beat. It is loaded with every
beat, and every field of that beat lies in its own packet's segments (the
check above), so the clip never takes a field away. Left at the all-ones
start of the mutant runs it lets every field through as well, and no bench
case can make that start value matter.

Results
-------

The whole mutants check ran on 06f9ba2 with this bench (run mutants-2,
``signoff run signoff/cso.toml --only mutants -j 4``, 468 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (52ee29f)
     - mutants-2
   * - All drawn, caught
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%), 2 more proved equivalent
   * - Control logic, caught
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - Survivors
     - 0, 28, 92, 107
     - 0, 28, 92, 107

The bench's figures are unchanged. All ten runs pass in Verilator and in
the simulator, with and without the checks, at 544.10 Gb/s and a largest
latency of 11 cycles, and the sign-off design and bench checks pass
(544.1 Gb/s, 11 cycles, run signoff-bench). Not run: coverage, gate-level
runs, and ``SUM_ENGINES`` 2 and 4.
