Tunnels in an outer TCP packet
==============================

A one-line fault in the outer sum's protocol term passed every test in CI
at commit 9456717. For a tunnel whose outer L4 is TCP and whose inner L4 is
UDP, with both sums used, the outer sum takes the inner protocol off by
adding ``~(17 - 6)``. The fault adds ``~(17 + 6)`` instead
(``cso_finalize.sv`` line 102), so the outer TCP checksum comes out wrong
at the ports. A second bench now builds such packets, and it fails on the
fault in both simulators.

Cause
-----

The main bench builds every tunnel as VXLAN over UDP, with the outer L4
either UDP or unused, so the branch for an outer TCP level over an inner
UDP level never ran. With the fault applied, the ten runs of the main bench
pass in the simulator (tcp-fault-main-1, ``make sim`` on the patched copy
that ``make tcp-tunnels-fault`` leaves)::

    workload: pass throughput_gbps 544.10 steady_start_ns 291.2 steady_end_ns 4145.6
    latency: pass latency_cycles 11
    tunnels: pass
    ...
    lanes: pass

Bench
-----

``tb/cso_tcp_tunnel_tb.sv`` is a second bench of the same top, written from
the interface's sections Tx in and Checksums, and checks against the
reference model. It writes all 16 profile entries with outer TCP and a
tunnel, one entry for each pair of outer and inner IP versions and each
inner L4 (TCP, UDP, SCTP or none), with the outer IPv4 header sum set at
random. It then sends 192 packets, the first 16 one for each entry and the
rest on random entries. Most put a 16-byte shim and an inner Ethernet
header between the outer TCP header and the inner IP header. About 15%
put the inner IP header at outer L4 + 8, the smallest offset the
interface allows, where an inner IPv6 source address starts on the outer
checksum field and the inner level must take it as delivered. Inner
payloads are 0 to 1,500 bytes, with 0 to 3 bytes after the inner IP end
inside the outer packet, padding to 60 bytes, and in about 20% of packets
1 to 4 bytes after the outer IP end. Each packet starts at
segment 0 of a beat of its own, and Tx out is always ready. Every byte out
is compared with the model, and a miss names the field it lies in. The
counters are compared at the end.

``make tcp-tunnels`` runs the bench at seeds 1 to 3 in both simulators, and
``make tcp-tunnels-fault`` runs it on a copy of the RTL with
``tests/cases/tcp_tunnel_protocol_term.patch``, where it must fail on the
outer TCP checksum in both. CI runs both from ``make check``. Each level's
sign-off configuration lists the bench as an extra bench with the same
three seeds, so the sign-off command's coverage and mutants checks run it.

Runs
----

At commit 330bc13, tcp-tunnels-1 (``make tcp-tunnels tcp-tunnels-fault``)
passed all six runs and saw the fault fail in both simulators::

    tcp_tunnels: 192 packets in, 192 out, 192 changed, 24 with the inner IP header in the outer TCP header
    tcp_tunnels: inner TCP 51, UDP 40, SCTP 50, no L4 51
    tcp_tunnels: PASS 3 runs in both simulators
    sim tcp_tunnels: FAIL Tx out: packet 8 (outer IPv4 TCP, inner IPv4 UDP, inner IP at outer L4 + 8) byte 51 in the outer TCP checksum is d7, expected cb
    verilator tcp_tunnels: FAIL Tx out: packet 8 (outer IPv4 TCP, inner IPv4 UDP, IPv4 header sum, inner IP at outer L4 + 8) byte 51 in the outer TCP checksum is 85, expected 79
    tcp_tunnels_fault: PASS the bench fails on the outer TCP checksum in both simulators

The two simulators draw different packets from the same seed. The fault
check itself fails as it should when the patch does not touch the protocol
term: with ``tests/cases/rtl_check_odd_offset.patch`` in its place
(tcp-fault-check-1) it printed "tcp_tunnels_fault: FAIL the bench did not
fail on the outer TCP checksum".

Tcp-engines-1 (``make sim-engines`` with ``SIM_TOP=cso_tcp_tunnel_tb``, the
bench's two files as ``SIM_BENCH`` and its three seeds as ``SIM_TESTS``)
passed the three seeds in the simulator at ``SUM_ENGINES`` 2, 3 and 4.

Design-tcp-2 ran the sign-off command's design, bench, coverage and mutants
checks of all seven levels at commit 330bc13 in the clean clone of ci-40,
whose ``make check`` ran them for revision A. Every check passed. The lock
was not compared there, since the clone has no lock folder beside it.
Design-tcp-1 ran the same checks with the lock in the project's folder on
the bench before its last edit, which changed only how a miss names its
field, and every check passed at every level as well, with the same
figures. With both benches the coverage is:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Levels
     - Lines
     - Branches
     - Main bench alone
   * - A, B, derivative, A1, B1, C
     - 684 of 684, 100%
     - 284 of 287, 98.95%
     - 99.7%, 98.6%
   * - C1
     - 726 of 726, 100%
     - 297 of 301, 98.67%
     - 99.7%, 98.3%

The branches left are in ``cso_buffer_write`` and ``cso_reset_sync`` at
every level, in ``cso_buffer_read`` line 283 at all but C1, and at C1 in
the skip read (``cso_buffer_read`` line 408) and ``cso_desc_store`` line
147, which C1's directed runs reach outside the sign-off bench. The
mutant counts did not move (93.3% of all and 90% in control, 95% in control
at C1), since no drawn mutant lies in lines 96 to 104 of
``cso_finalize.sv``. The mutants list names a run of the main bench for
every caught mutant.

Design-tcp-1 on revision C1, the longest of the seven (1 h 30 min beside
the other runs)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 5168 s
    PASS  coverage     3 of 3 items passed, 5176 s
    PASS  mutants      2 of 2 items passed, 5374 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    figures: bench_throughput_gbps=544.1 bench_steady_start_ns=291.2 bench_steady_end_ns=4145.6 bench_latency_cycles=11
    SIGNOFF PARTIAL cso_revc1 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Not run
-------

The bench has not run on a netlist, since the sign-off command's gate-level
runs take the main bench alone, and it counts an extra bench at no release.
It does not hold Tx out off, put two packets in a beat or start a packet
past segment 0, and it builds no bad packet.
