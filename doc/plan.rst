Gallery-CSO plan
================

Gallery-CSO computes the Internet checksums and the SCTP CRC32c of every
packet on one transmit path of the 400G SmartNIC and writes them into the
headers. Packets from the Tx DMA engine are stored whole in an on-block
buffer while their sums run, and leave for the MAC on the same segmented bus
once the results are final. The block also carries the MAC-to-Rx-parser bus
across itself in two flop stages on the receive clock. It is closed flat in
ASAP7 at 941 ps (1.0625 GHz), then revised once by a timing ECO for revision
B of the chip's top level.

What is seen at the ports, the descriptor, the profile table and the
checksum rules are in Gallery-CSO interface. This document covers how the
block is built.

Units and pipeline
------------------

The top, ``cso``, holds three groups on ``tx_clk`` and the passthrough on
``rx_clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Stage
     - Unit
     - Work
   * - I0
     - ``cso_ingress``
     - Input register beside the Tx in pins, registered ``tx_in_ready``
   * - I1
     - ``cso_ingress``
     - Slice split, byte position of each slice, descriptor capture,
       profile lookup for each packet that starts, then the configuration
       write. IP length fields taken from the lanes. Sequence numbers,
       buffer beat addresses and start-queue pushes
   * - S1
     - ``cso_lane_mask``, ``cso_sum_segment``, ``cso_crc_segment``
     - Lane masks, and for each segment and engine the four masked words
       folded to a carry-save pair with end-around carry. Each segment's
       CRC remainder, taken to the end of the beat
   * - S2
     - ``cso_sum_merge``, ``cso_crc_merge``
     - One carry-save pair per engine and slice, one remainder per slice
   * - S3
     - ``cso_sum_accum``, ``cso_crc_accum``
     - Running sums and running remainder, a one-cycle loop with the
       hand-off between slices
   * - S4
     - ``cso_finalize``, two lanes
     - CRC shifted back to the end of its coverage, pseudo-header protocol
       and length and the tunnel terms added in carry-save form
   * - S5
     - ``cso_finalize``, two lanes
     - Carry-propagate add with end-around carry, complement, UDP zero rule,
       CRC final inversion, bad-packet checks, the store record
   * - S6
     - ``cso_desc_store``
     - Up to two records written, one in each bank
   * - W1, W2
     - ``cso_buffer_write``
     - Row staging and the buffer write on even cycles
   * - R0, R1
     - ``cso_buffer_read``
     - Read scheduling, buffer read on odd cycles into read staging
   * - R2
     - ``cso_insert``
     - Beat select and byte-lane insertion
   * - R3
     - ``cso_egress``
     - Output register and skid register beside the Tx out pins

``cso_checksum`` groups S1 to S5 and ``cso_backend`` groups the buffer, the
store, insertion and egress.

Slices
~~~~~~

A beat holds parts of at most two packets, so the ingress hands the
checksum path two slices a beat. Slice 0 is the packet that owns the lowest
segments of the beat, either the open packet continuing or the first packet
that starts. Slice 1 is a packet that starts after slice 0's packet ends. A
configuration packet occupies its slice but is never handed on, so its slice
is not valid for the checksum path. After each beat the open packet is slice
1's if that is valid and does not end, else slice 0's if that does not end.

Unit interfaces
~~~~~~~~~~~~~~~

Every signal below is a register output unless noted. The ingress drives its
outputs from the I1 register, one edge after the beat enters I0. The
checksum path drives ``done_*`` from the S5 register. All units reset
synchronously on ``reset``, which is the inverted output of the Tx reset
synchronizer.

Ingress to the checksum path, for each slice j:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Signal
     - Meaning
   * - ``beat_data[511:0]``
     - The beat, shared by both slices and by the buffer write
   * - ``slice_valid[j]``
     - Slice j holds segments of a data packet
   * - ``slice_first[j]``, ``slice_last[j]``
     - First and last segment of the slice in the beat
   * - ``slice_sop[j]``, ``slice_eop[j]``
     - The packet starts, or ends, in this slice
   * - ``slice_empty[j]``
     - Unused bytes of the last segment, when ``slice_eop[j]``
   * - ``slice_base[j]``
     - Packet byte offset of segment ``slice_first[j]``
   * - ``slice_seq[j]``
     - The packet's sequence number
   * - ``slice_profile[j]``
     - Its profile entry, read at its start
   * - ``slice_offsets[j]``
     - Its offsets, ``{inner_l4, inner_l3, outer_l4, outer_l3}`` in bytes
   * - ``slice_start_beat[j]``, ``slice_start_seg[j]``
     - Buffer beat address and segment of its first byte
   * - ``slice_drop[j]``
     - The packet has passed 9,600 bytes and will be dropped
   * - ``slice_ip_end_valid[j][level]``, ``slice_ip_end[j][level]``
     - IP end of the outer (level 0) or inner (level 1) header, once its
       length field has arrived, this beat included

Ingress to the backend: ``store_valid``, ``store_beat`` (the beat's buffer
address) with ``beat_data``, for each beat that holds a segment of a data
packet that is not being dropped. Beat addresses run on by one for each
stored beat, modulo 512. ``start_valid[k]``, ``start_seq[k]``,
``start_beat[k]`` and ``start_seg[k]`` push the start of each data packet
into the start queue, lane 0 first when two start in one beat.
``start_shared[k]`` is set when the start's beat also holds the end of a
data packet that is kept. ``slice_drop[0]`` with ``slice_seq[0]`` also
reaches the store, which marks that packet as cut.

Checksum path to the backend: ``done_valid[k]``, ``done_seq[k]`` and
``done_record[k]`` carry the record of each packet that ends, lane 0 first
(older) when two end in one beat. Records come in sequence order.

Backend to the ingress: ``free_beat``, the oldest beat address that the
backend still holds, and ``free_seq``, the oldest sequence number whose
record it has not released. Everything from these up to the ingress's own
pointers is in use. Both are 0 after reset.

Sequence numbers count data packets from 0 after reset, modulo 256, bank
``seq[0]`` and address ``seq[7:1]`` in the store.

Ingress
~~~~~~~

The ingress takes a beat into I0 whenever ``tx_in_valid`` and the registered
ready are both high, and splits it in I1. It writes the profile table after
the beat's lookups, from the start beat of each configuration packet, and a
configuration packet whose only segment has more than 4 unused bytes writes
nothing. A configuration packet that spans beats is tracked as the open
packet, so its tail is not taken for an orphan.

Ready falls when ``(write_beat - free_beat) + free_beat[0] > 508`` or
``next_seq - free_seq > 249``. The margin covers the three beats that the
count can't see yet (the one in I0, the one taken at this edge and the one
taken at the next), each of which can take one buffer beat and two
records. So at most 511 beats (counted from the head's row) and 255 records
are ever in use, and with Tx out free neither bound is reached by packets of
42 bytes or more.

A packet is cut when its segment count reaches 1,200, which is exactly more
than 9,600 bytes (1,152 segments and 9,216 bytes in A1, B1, C and C1). From that beat on ``slice_drop`` is set, beats that hold
only this packet are not stored, and ``slice_base`` stops one beat later, so
it never wraps. Only slice 0 can be cut, since a packet in slice 1 has one
beat so far.

The IP end of a level becomes valid once both bytes of its length field lie
inside the packet. It saturates at 16,383 when ``L3 + length`` (plus 40 for
IPv6) overflows 14 bits, so it still reads as past the packet's end. For an
odd offset the word taken has no meaning, and the packet is bad anyway.

Checksum path
~~~~~~~~~~~~~

Each segment belongs to one slice, so each segment is masked once, with its
own slice's offsets, and folded once for each engine. With two engines the
outer IPv4 header and the inner L4 span share one set of segment trees, and
with four the fourth engine takes the pseudo-header address lanes of both
levels. The merges in S2 split the shared trees by whether a segment starts
before the outer L4 offset, which the bad-packet rules make safe.

The CRC loop multiplies the running remainder by the fixed matrix for 512
bits each beat and adds the merged segment remainders. Once a level's IP
end is known and falls inside the beat, the remainder and the distance from
the IP end to the end of that beat are held until the packet ends, so
padding after the IP packet never enters the CRC. The shift back over that
distance is split, 0 to 7 bytes in S3 and whole groups of 8 bytes in S4.

Finalization lane k serves the packet that ends in slice k, so ``done_valid``
can be ``2'b10`` when slice 0 holds a configuration packet. The bad-packet
checks run in S4. Status is dropped ahead of bad ahead of write. The outer
IPv4 header checksum follows the same zero rule as the L4 checksums, so it
is never written as 0xFFFF. A dropped packet's byte count is the count
before the first beat with ``slice_drop``.

Backend
~~~~~~~

Write staging holds three half-rows in each column: one first half for each
row parity and a shared second half. The oldest row with an unwritten beat
is written first, and at most two rows wait at a time. The write pointer
counts beats with one extra wrap bit, and a staged half is fresh only if
the pointer had passed it when the row was read, so a row read while the
DMA engine paused inside it is read again before its second beat is used.

The read side sends packets in sequence order. While beats go out it reads
the row two beats ahead. The ingress marks a packet as cut on every beat
from the one that passes the length limit to its last, and the store keeps
the cut packets in a drop queue of three entries, oldest first, each with
its start beat and, once it has started, the start of the packet after it.
The ingress stores 144 beats of a packet before it cuts it, so the 511
beats in use never hold more than three. Cut packets that follow each other
in sequence form a run. A run at the head is skipped in one cycle, without
a read of its own, as soon as the packet after the run has started, and its
records are never queued for the read side: the store counts them as they
arrive and passes over them. When the beat two ahead falls in the oldest
run behind the head, wherever it lies in the queue, the read goes to the
first row of the packet after the run instead, because the skip takes the
cycle in which the run's beats would have gone. When a skip lands on a
beat that is staged already and the next run starts on the beat after it,
the skip reads the first row of the packet after that run, since the next
read slot may be a write slot and come too late. It never does so for a gap
of two beats, because that read would replace the row that still holds the
second one. The run's first beat is still sent when its start is shared. Both candidate rows, one beat ahead
and two, are formed from registers before the late choice between them. For
example, a 58-byte packet queued behind a short packet and two or three
dropped 9,217-byte packets while Tx out is held off leaves within the rule
once Tx out is free, and so does one behind two runs with a short packet
between them (``drop_runs``). Revisions A to C skip one dropped packet a
cycle, and only once its record has come.
Each bank of the store keeps a two-entry queue in
front of the read side, filled straight from S5 when the bank has caught up
and from the register files when it lags, so up to two records a cycle can
be used. The start queue is indexed by sequence number and serves the head
packet while its record is still on its way. Insertion is clipped by segment
ownership, so a field never reaches another packet. A good record never
has a field outside its own packet's segments, so the clip never removes a
field and the ownership register can't change a Tx out beat. It stays as a
guard, and the testbench checks the condition instead. The counters lag the
read side by one cycle.

Store record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[8:0]``
     - Buffer beat address of the first byte
   * - ``[11:9]``
     - Segment of the first byte
   * - ``[25:12]``
     - Byte count (for a dropped packet, the bytes counted when it was cut)
   * - ``[27:26]``
     - Status: 0 write the fields, 1 bad (pass unchanged, counted), 2
       dropped
   * - ``[28]``
     - Outer IPv4 checksum is written
   * - ``[36:29]``
     - Its position in 16-bit words from the packet's first byte
   * - ``[52:37]``
     - Its value
   * - ``[54:53]``
     - Outer L4 field: 0 none, 1 one word, 2 CRC (two words)
   * - ``[62:55]``
     - Its position in words
   * - ``[78:63]``
     - Its value, or the CRC's first word
   * - ``[80:79]``, ``[88:81]``, ``[104:89]``
     - The same for the inner L4 field
   * - ``[120:105]``
     - The CRC's second word, at the next word position
   * - ``[127:121]``
     - Zero

A value is the 16-bit word as it goes on the wire, the byte at the even
position in bits ``[15:8]``. The CRC V gives the words ``{V[7:0], V[15:8]}``
and ``{V[23:16], V[31:24]}``.

Latency
-------

Latency counts from the edge that takes a packet's last beat on Tx in (edge
0) to the edge that transfers its first beat on Tx out. For a one-beat
packet on its own:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What is registered
   * - 0
     - The beat in I0
   * - 1
     - Slices in I1. The beat goes to write staging and the start queue
       gets the packet's start
   * - 2 to 4
     - S1 to S3. The row is written at the first even edge, and the read
       side prefetches it at the next odd edge into read staging
   * - 5
     - S4
   * - 6
     - S5: the record is final and goes straight to the read side
   * - 7
     - R2: insertion from read staging and the record
   * - 8
     - R3: the output register, so ``tx_out_valid`` rises
   * - 9
     - The first beat is transferred

A one-beat packet whose row loses its write slot to the row before it (two
such packets back to back in one write phase) is written two cycles later
and leaves at edge 10. The rule of 11 cycles leaves one cycle of margin.
While ``tx_out_ready`` stays high from the edge that takes a packet's last
beat on Tx in to the edge that transfers its first beat on Tx out, that
first beat leaves at most 11 cycles after the last beat arrived, or at most
2 cycles after the previous packet's last beat left, whichever is later.
The bench measured 11 as the largest latency of a packet that does not wait
behind another (the latency and workload runs). Revisions A to C miss the
rule behind dropped packets in three cases: when the packets ahead finish
leaving as the drop's record arrives (12 cycles), when short packets put the
drop fourth or later counted from the head (12 cycles), and when two or
three drops queue back to back while Tx out is held off (the first miss of
``drop_runs`` in ``make c1-directed-before`` took 13 cycles). A fourth case,
a one-beat packet between two runs of drops queued while Tx out is held
off, leaves the packet behind the second run one cycle late, and was seen
on revision C's sources with the first fix in scratch cases only. Revision C1's
read side meets the rule in all four (section Backend).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Memory
     - Macro
     - Use
   * - Packet buffer
     - 8 x ``fakeram_256x128``
     - One 1,024-bit row of two beats across all eight macros, 512 beats
       (32 KB). Macro m holds segment m of both beats of its row, so a
       segment stays in its own column from the write to the insertion.
   * - Store
     - 4 x ``fakeregfile_128x64``
     - Two banks by sequence parity (macros 0 and 1 for even packets, 2 and
       3 for odd), 128 records of 128 bits each
   * - Profile table
     - flops
     - 16 entries of 8 bits

The buffer is single-port, so rows are written on even cycles and read on
odd cycles. Input and output each move one beat a cycle and a row holds two
beats, so one write and one read every two cycles keep up with the line. A
row that holds only its first beat is written at once and written again,
from write staging, when its second beat arrives, because the macros have no
write mask. When two rows wait, the older one goes first.

Free space is counted in whole rows, so 510 of the 512 beats are usable.
Two packets that end in one beat are always consecutive, so their records
go to different banks, and each bank writes one record and reads one record
a cycle. Completion is tracked by reset flop pointers, never by a bit in the
register file, so a reused or power-up entry can't look complete.

Occupancy
~~~~~~~~~

With Tx out free, a packet stays in the buffer for at most 11 cycles after
its last beat, so the buffer holds one packet plus about 12 beats. Under
back-pressure the buffer fills, and ``tx_in_ready`` falls as the ingress
section gives. A 9,600-byte frame is 150 beats. Followed by
42-byte frames at the full rate, the buffer and store hold at most about 160
packets and 310 beats, inside both the 256 records and the 510 beats. A
longer packet is cut at 9,600 bytes, so it can never fill the buffer.

Clocks, resets and test
-----------------------

``tx_clk`` (941 ps) and ``rx_clk`` (1,000 ps) enter on the west edge. The
passthrough uses only ``rx_clk`` and never meets the Tx logic, so the block
has no data crossing between the clocks. Each reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The Tx flops take a synchronous reset from it, because no ASAP7
scan flop has an asynchronous reset. ``scan_mode`` replaces each
synchronizer's output with its reset pin.

A synchronous reset reaches the port flops one edge late, so the ports are
gated directly. ``tx_in_ready`` and ``tx_out_valid`` are the AND of their
flop and the Tx synchronizer's output, and ``tx_out_abort`` is its inverse,
so all three change as soon as ``tx_rst_n`` falls. The passthrough stages
have no reset, and ``rx_out_sideband`` is the AND of its flop and the Rx
synchronizer's output. The synchronizer has two stages and so does the
passthrough, so the first beat sampled after the release reaches the second
stage in the cycle the gate opens. The paths from the reset pins through the
synchronizers' asynchronous pins to these gates carry bounded-delay
exceptions in the constraints, each with its reason.

Clock gates (``cso_clock_gate``, the kit's ICG cell) sit on the wide staging
and pipeline registers, with their test enable on ``scan_en``. Scan uses 16
chains split by clock, 14 on ``tx_clk`` and 2 on ``rx_clk``, so no chain
needs a lockup latch. Flops are swapped for scan flops after the floorplan
and stitched by location after the first global placement. The
synchronizers' flops join no chain.

Flops and clock buffers are LVT. Logic may use RVT, LVT and SLVT, with SLVT
held to at most 25% of cells. The SRAM clock pins are taken off before clock
tree synthesis and joined to the register tree after it, so that the
macros are clocked with the flops that feed them.

Both macros have a typical Liberty view only, so all twelve carry a 10%
derate, and every figure that rests on them is an estimate.

RTL freeze
----------

The RTL froze at commit f34d691, the backend change that keeps a dropped
packet from costing a read. From then on an RTL change needs a reason from
a report, a review or a failing test, named in its commit. At freeze the
die is 225.4 by 151.2 um (34,080 um2) and the core 223.2 by 149.0 um
(33,271 um2), which gives the 52.1% utilization measured at placement in
route-2, 9,864 um2 of cells and taps in the 18,917 um2 that the macros and
their halos leave free.

Size
~~~~

The cell count follows from the registers. The block holds 11,040 flops:
1,120 in the passthrough, and the input and slice registers, three
half-rows of write staging in each segment column, the read staging, the
output and skid registers, and five pipeline stages of carry-save pairs and
remainders for two slices. Nearly every one of them has an adder bit, a CRC
term or a mux in front of it, so synthesis of the frozen RTL at
``SUM_ENGINES`` 2 gives 59,155 cells, about 5.4 for each flop. Placement
adds port and repair buffers (6,361), which makes about 65,500 placed cells
(65,516 in route-3). The specification's figure of about 50,000 placed
cells is an estimate, and the block is about 30% over it. The limit that
the sign-off holds is the ceiling of 100,000 cells.

Floorplan
---------

The buffer row sets the width. Eight macros of 16.72 um stand in four
facing pairs, each pair around a 12 um channel, the pairs 2 um apart, and
the register-file pair (2 x 8.36 um around its own 12 um channel) stands
2 um east of the last pair:

.. math::

   8 \times 16.72 + 4 \times 12 + 3 \times 2 + 2 + (2 \times 8.36 + 12) = 218.5\ \mu m

The left macro of each pair is mirrored, so both macros' pins (all on one
edge, on M4) face the channel. Segment m's write staging, read staging,
insertion and output register sit in its pair's channel and in the band
below, so the read data, the insertion muxes and the output register of a
segment form one short column above that segment's Tx out pins. The band
south of the macros is about 12 um high and holds the output and skid
registers and the passthrough's first stage.

The Tx in pins and the input register sit in the north-west. The sum
engines, the CRC and the profile table fill the north region, nearest the
input register, because all of them tap every input bit. The passthrough's
second stage sits in a band under the north edge between the middle of the
north edge and the middle of its eastern third. That band is about equally
far from revision A's exit pins (middle third) and revision B's (eastern
third), so the ECO moves pins and reroutes without moving these flops.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Pins
     - Edge
   * - Tx in
     - 682
     - North, western third
   * - Tx out, abort, counters
     - 587
     - South, segment m's pins under column m, the handshake and abort
       west of segment 0
   * - Rx in
     - 560
     - South, middle third, between segments 3 and 4
   * - Rx out
     - 560
     - North, middle third (revision B: eastern third)
   * - Clocks, resets, scan
     - 38
     - West, north of the macro row

The die is set from the synthesized cell area. The floorplan script adds
the area that the scan flops bring (SDFH against DFFHQN), the growth seen in
placement (about 5%) and the taps, divides by 0.52, adds the macros with
their 1 um halos (14,355 um2), and takes a 1.5:1 rectangle of that area.
For the frozen RTL (run route-2 in the runs records) the cells needed
9,776 um2 at placement, and the core came out at 223.2 by 149.0 um inside a
die of 225.4 by 151.2 um. The macro row with its halos is about 220.5 um
wide, so it fits with little to spare, and the cells, not the row, set the
width. Placement measured 52.1% utilization.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps that also reach the macros' M4
supply pins, and an M8 and M9 mesh joined to the M5 straps by via stacks.
Signals use M1 to M7 only. The static drop must stay within 3% of 0.7 V,
21 mV, on each rail, at the workload's power with 3 mW added to each buffer
macro and 1.5 mW to each register file. That power is about 112 mW at TT
(an estimate, since the macros have a typical view only), and the twelve
macros draw about 78 mW of it. Each register file draws 7.35 mW (10.5 mA)
from 281 um2, about 26 W/mm2, against 4.3 W/mm2 over a buffer macro and
under 2 W/mm2 over the logic, so the east end of the macro row sizes the
grid.

The chip has a bump for each rail every 50 um in x and in y, with VSS
staggered from VDD by 25 um in both. We take that array centred on the
die, which puts 15 VDD bumps (x = 12.7 + 50i um, y = 13.1 + 50j um) and 12
VSS bumps (x = 37.7 + 50i um, y = 38.1 + 50j um) on the block. Two VDD bumps
stand over the register files at x = 212.7 um, and two VSS bumps stand 5 to
25 um west of them at x = 187.7 um. Each bump is a pad of 16 um that joins
every M9 strap of its net under it, so the drop analysis feeds each net at
points every 1.6 um along those straps (360 for VDD, 330 for VSS on the frozen die).
``signoff/feed_points.tcl`` writes them from the floorplan DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 18 26

   * - Layer
     - Direction
     - Width (um)
     - Pitch, each net (um)
     - Feeds
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - cells
   * - M5, core
     - vertical
     - 0.12
     - 5.4
     - rails, buffer macros
   * - M5, over register files
     - vertical
     - 0.216
     - 2.16
     - register files
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - M5 stacks
   * - M9
     - vertical
     - 1.6
     - 5.4
     - M8, bump pads

M8 and M9 carry no signals, so their straps are as dense as the rules
allow. Long straps on these layers must stand 1 um apart and may be at most
2 um wide, so one net can cover at most a third of either layer. At 1.6 um
every 5.4 um a net covers 30%, and its straps read 0.40 x 5.4 / 1.6 = 1.35
ohm/sq along their direction, where a 20 um pitch read 5 ohm/sq. A 16 um
pad always covers two or three straps of its net.

The dense M8 also cuts the M5 segment between two stacks of one net from
20 um to 5.4 um, and the drop along a segment fed at both ends grows with
the square of its length. Over a register file (37 uA/um2) a 0.216 um strap
(2.14 ohm/um) every 2.16 um carries 81 uA for each micron of its length,
so its drop is 81 uA/um x 2.14 ohm/um x (5.4 um)^2 / 8 = 0.6 mV. By the
same estimate the old single 0.12 um strap, fed every 20 um, dropped about
60 mV there. Four
straps of each net cross every register file, whose M4 pins run across its
full width every 1.536 um. Over the buffer macros and the logic the 0.12 um
straps every 5.4 um are kept.

A stack from M5 to M8 passes V5, V6 and V7, with pads on M6 and M7 as tall
as its cut array. M6 may be at most 640 nm tall (rule M6.W.2), so each
array is held to five rows at a cut pitch of 0.114 um, which gives a 510 nm
pad. That cut pitch, and the same between M8 and M9, keeps the V6 and V8
spacing rules. A stack on a 0.12 um strap has 5 cuts in each via layer (5.6
ohm), and one on a 0.216 um strap 10 (2.8 ohm). A register file has about
24 stacks of each net, 0.12 ohm together, or 1.2 mV at its 10.5 mA.

The router's drop analysis of the routed layout (run grid-1, on the RTL
before freeze) shows where the worst drop lies. Each figure below is how much the worst drop falls when one group of
layers is made nearly free of resistance. The groups interact, so the
figures don't add up to the total:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layers
     - VDD (mV)
     - VSS (mV)
   * - M9
     - 2.1
     - 5.2
   * - M8
     - 0.9
     - 4.8
   * - V8
     - 0.3
     - 1.4
   * - V5 to V7
     - 1.5
     - 1.4
   * - M5
     - 3.0
     - 3.4
   * - V4
     - 0.4
     - 0.1
   * - M1 to M4, V1 to V3
     - 1.6
     - 1.5
   * - Worst drop
     - 8.9
     - 13.4

On the frozen RTL the sign-off reads 10.5 mV (1.50%) on VDD at a cell in
the channel of the fourth buffer pair and 13.2 mV (1.89%) on VSS at the
register file in the south-east corner, about 30 um from the nearest VSS
bump (run signoff-3, runs record "Whole sign-off of the frozen RTL").
Both figures are estimates, since they rest on the macros' typical-only
power. Revision B's ECO leaves the grid as it is and reads the same
(signoff-revb-1).

The mesh costs no signal tracks. The core's M5 straps take about 7% of M5's
tracks, as before. Over the four register files the denser M5 straps take
about 27% of M5's tracks, and signals crossing them use M6 and M7. Each
stack leaves a pad of 0.05 to 0.17 by 0.51 um on M6 and on M7, about 2,400
in all, where the old grid had 622 pads of 1.54 um. The global router's
capacity fell by 0.8% on M5, 1.2% on M6 and 0.7% on M7.

Revision B
----------

Revision B of the chip's top level takes the same block with tighter Tx out
budgets and the passthrough exits moved. The outputs of Tx out get a 490 ps
output delay and ``tx_out_ready`` a 470 ps input delay, in place of 395 and
375 ps. The 560 ``rx_out_*`` pins move from the middle third of the north
edge to its eastern third, in the same order, with a 500 ps output delay in
place of 450 ps. Both clock trees, the macros, every other pin and the
logic stay as revision A has them, and fewer than 3% of the instances may
be added, resized or moved.

The change is made as an ECO on revision A's routed database
(``flow/eco.tcl``, run by ``make eco``), not by building the block again.
The RTL is unchanged, so there is no patch. The script moves the pins,
moves the cells that hang on them, reroutes the nets that it touched, and
repairs what is left by sizing and buffering on extracted wires.

Budgets by path
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, which at
SS is 281 ps for ``tx_clk`` and 211 ps for ``rx_clk`` on the routed block.
A clocked path therefore has the period less the port's delay. A reset pin
is bounded to its ports by one period with ``-ignore_clock_latency``, and
its input delay of 0 ps still counts from the mean arrival, so that path
has the period less the output delay less the mean arrival. The slacks
below are the flow's own at SS on revision A's routed layout under revision
B's constraints, before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 40

   * - Path
     - Budget in the block
     - Slack before
     - What sets it
   * - Tx out data, counters
     - 451 ps
     - +218 ps
     - Each output register stands above its pin
   * - ``tx_rst_n`` to ``tx_out_valid``, ``tx_out_abort``
     - 170 ps
     - -28 ps, -31 ps
     - The synchronizer's output mux stood at (50, 122) um, so the path ran
       from the west pin to the mux and back to the south-west pins, about
       90 um longer than the direct 120 um
   * - ``tx_out_ready`` to the output clock gates
     - 471 ps, less 94 ps of gate setup
     - +55 ps
     - One pin fans out to eight clock gates from x = 18 to 183 um
   * - Rx out data
     - 500 ps
     - +249 ps
     - The exit registers stand under the north edge between the middle
       and the middle of the eastern third, about 38 um from either
       revision's pins
   * - ``rx_rst_n`` to ``rx_out_sideband``
     - 289 ps
     - +4.5 ps (pins not yet moved)
     - About 245 um from the west pin to the eastern exits, with a hold
       cell of 41 ps on the way

What the ECO changes
~~~~~~~~~~~~~~~~~~~~

Each change below answers one of the paths above. The script finds its
cells by their connections, not by their names.

* The exits are placed on the eastern third exactly as the floorplan
  spreads them over the middle third, on M5 and M7 in turn.
* Each exit's port buffer, and the sideband gate that forces the exit low in
  reset, moves under its new pin. Left in place they would hang about 75
  um of wire on every exit. The buffers that drive only moved gates follow
  them to the middle of their loads.
* A copy of the Tx synchronizer's output mux, and of the inverter ahead of
  it, is placed beside the ``tx_rst_n`` pin's buffer and drives the branch
  to ``tx_out_valid`` and ``tx_out_abort``. The original mux keeps every
  other load (``tx_in_ready`` and the Tx path's synchronous resets).
* The Rx synchronizer's output mux reads ``rx_rst_n`` ahead of the hold
  cell, which the synchronizer's own reset pins need in scan shift and the
  path to the exits does not.
* The port buffers of ``tx_out_valid``, ``tx_out_abort`` and the 48
  sideband exits, which a reset drives at once, change from RVT to SLVT of
  the same size (about 20 ps each at SS).
* The repair then runs on extracted wires with sizing and buffering only,
  no logic rebuilt and no register copied, at a setup margin of 20 ps,
  because on revision A the sign-off extraction read the reset paths 11 ps
  slower than the flow's.

The result, 658 of 75,501 instances changed (0.87%), and the figures before
and after are in the runs record "Revision B ECO".

Compact derivative
------------------

The compact derivative, level ``cso_compact``, is revision A in a smaller
die. It keeps revision A's frozen RTL, clocks, modes, port budgets and pin
sides (the passthrough exits on the middle third), and its die must be at
most 30,670 um2, 90% of revision A's 34,080 um2, still about 1.5:1 with its
long edges north and south. It is signed off as a level of its own, with
its configuration in ``signoff/cso_compact.toml`` and its build in
``build/cso_compact``. Revision A and revision B stay as they are, byte for
byte. The flow reads the derivative's floorplan, placement and check figures
from a settings file of its own, and no script is copied.

Revision A's die follows from its synthesized cell area at the
specification's 52% utilization. The derivative's die is fixed in its
settings instead, because its goal is an area bound and its width must hold
the bump lattice. The same cells cannot reach 52% in it: 9,838 um2 of cells
and taps at 52% need 18,919 um2 of free core, and with the macros and their
halos (13,862.8 um2) that is a core of 32,782 um2, more than the whole
30,670 um2 that the derivative may take. Its utilization is therefore an
outcome of its outline, 61.5% at placement, which its floorplan check holds
to its own figure. The 52% stays revision A's target, and every other target
of the derivative is revision A's. If the macro row does not fit
the fixed core, the floorplan script must stop rather than widen the core.

We sized the derivative from revision A's cell area by region, measured by
``flow/region_area.tcl`` (``make regions``) on revision A's placed and routed
DEF as rebuilt at commit 814a3fe, which reproduces route-3 (65,516 placed
cells at 52.1%, 10,388.4 um2 routed). That measurement is run regions-1.
The script finds the macros by master, the core and the fences in the DEF,
splits each cell's area between the regions it overlaps, and counts fill and
taps apart.

Outline
~~~~~~~

The die is 216.486 by 141.480 um (30,628 um2, aspect 1.530), with a core of
3,969 sites by 516 rows (214.326 by 139.320 um) inside revision A's 1.08 um
margin. That is 89.9% of revision A's die and 42 um2 under the goal.

The outline comes from the bump lattice. The feed points take
floor((W - 16) / 25) lattice columns and floor((H - 16) / 25) lattice rows.
The width needs 8 columns, so W must be 216 um or more (with 7 the VDD bumps
fall from 15 to 12), and the height needs 5 rows, so H must be 141 um or
more (with 4 the VSS bumps fall from 12 to 8). At 30,670 um2 both hold only
for W between 216 and about 217.2 um. We take half a micron above 216 um,
and the height is then the most that the goal allows in whole rows, with
0.48 um above 141 um. A 517th row would make the die 30,687 um2.

The average utilization of this die, 61.5% at placement, would allow a
smaller one. The north region rules that out, since it reaches 63% at
placement and 66% routed in this die (see "Density by region").

Macro row
~~~~~~~~~

The floorplan script sizes the row as

.. math::

   h + 4\,(2 w_b + c_p + g_p) + 2 w_s + c_s + h + n\,s

with halo h, buffer width w_b = 16.72 um and register-file width
w_s = 8.36 um from the LEFs, pair channel c_p, pair gap g_p, register-file
channel c_s and n spare sites of s = 0.054 um. Revision A's settings give
1 + 4 (33.44 + 12 + 2) + 16.72 + 12 + 1 + 0.648 = 221.128 um, 6.8 um more
than the derivative's core (8.7 um more than the core of a 214.6 um die). We
take 8.4 um out of it, 1.6 um more than needed:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 10 46

   * - Setting
     - Revision A
     - Derivative
     - Row (um)
     - Reason
   * - Pair gap, between pairs and between the last pair and the register
       files
     - 2.0 um
     - 0.5 um
     - -6.0
     - Back-to-back macros have no pins on the sides that face each other,
       and in regions-1 each gap held 1.5 um2 of free area and no cell. The
       macros now stand inside each other's 1 um halos.
   * - Pair channel
     - 12.0 um
     - 11.6 um
     - -1.6
     - 9.6 um of rows between the halos, against 10 um in revision A
   * - Register-file channel
     - 12.0 um
     - 11.6 um
     - -0.4
     - As the pair channels. Only 6.8 um had to go, so this 0.4 um could
       have stayed, and this channel is the densest region (77% routed).
       It routed with no router violation and met timing, so it was kept.
   * - Spare sites
     - 12
     - 4
     - -0.4
     - The row's slack, kept so that the register files stay off the core's
       east edge
   * - Macro halo, gap between the register-file banks (vertical), south
       band
     - 1.0, 2.0, 12.0 um
     - 1.0, 2.0, 12.0 um
     - 0
     - Unchanged. A 0.5 um halo was tried and left the router 724
       violations, 628 of them at the register files' pins (runs record
       "Compact derivative outline").

The row is then 1 + 4 (33.44 + 11.6 + 0.5) + 16.72 + 11.6 + 1 + 0.216 =
212.696 um, 1.6 um inside the core. The floorplan script places the macros
as below (floorplan of build compact-3). The row ends, with its halo, 1.9 um
short of the core's east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - x (um)
     - Width between macros (um)
   * - Buffer columns 0 to 7
     - 2.106, 30.402, 47.628, 75.924, 93.150, 121.446, 138.672, 166.968
     - channels 11.576, gaps 0.506
   * - Register files, both banks
     - 184.194 (mirrored), 204.174
     - channel 11.620

The register files stay two high at the east end of the row, the upper bank
at y = 48.624 um. The pair is 33.6 + 2.06 + 33.6 + 2 x 1 = 71.26 um tall with
its halos, and the north region is 42.44 um tall, so the pair can't move
there.

Pins
~~~~

Every group keeps revision A's edge and rule. Pins alternate between two
layers, so a layer carries every second pin, and its track pitch (0.048 um
on M4 and M5, 0.064 um on M6 and M7) is the least distance between them.
Spans run from the first pin's centre to the last one's, as placed in the
floorplan of build compact-3.

.. list-table::
   :header-rows: 1
   :widths: 26 8 34 16 16

   * - Group
     - Pins
     - Span (um)
     - Step, derivative (um)
     - Step, revision A (um)
   * - Tx in, north, western third
     - 682
     - 1.068 to 71.120 (third at 72.16)
     - 0.103
     - 0.107
   * - Rx out, north, middle third
     - 560
     - 73.212 to 143.248
     - 0.125
     - 0.131
   * - Tx out, each segment under half its channel
     - 69
     - 5.44 each, 18.972 to 166.812 in all
     - 0.080
     - 0.084
   * - Tx out handshake, west of segment 0
     - 3
     - 17.964 to 18.492
     - 0.264
     - 0.264
   * - Rx in, south, between the pins of segments 3 and 4
     - 560
     - 77.148 to 108.816
     - 0.057
     - 0.059
   * - Counters, under the register files
     - 32
     - 184.620 to 212.112
     - 0.887
     - 0.90
   * - Clocks, resets and scan, west, above the macro row
     - 38
     - y from 100.476 to 137.872
     - 1.011
     - 1.267

The tightest group is Rx in, whose pins stand 0.114 um apart on each layer,
1.8 times M7's track pitch.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

At 216.486 by 141.480 um the lattice has floor(200.486 / 25) = 8 columns and
floor(125.48 / 25) = 5 rows of 25 um steps, as in revision A. So the die
keeps 15 VDD and 12 VSS bumps, now with VDD at x = 8.24 + 50i and
y = 8.24 + 50j um and VSS 25 um further in both. The feed points must be
generated again from the derivative's floorplan DEF for its own sign-off
configuration.

The register file in the south-east corner (``gen_bank[0].gen_half[1]``)
set revision A's worst VSS drop, 13.2 mV (signoff-3). Distances from its
centre:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A
     - Derivative
     - A 214.6 um die
   * - Bump columns, VDD bumps
     - 8, 15
     - 8, 15
     - 7, 12
   * - Nearest VDD bump (um)
     - 17.1
     - 21.5
     - 44.2
   * - Second VDD bump (um)
     - 33.6
     - 28.5
     - 47.9
   * - Nearest VSS bump (um)
     - 30.0
     - 25.4
     - 14.0

Its VSS bump comes 4.6 um closer. Its nearest VDD bump is 4.4 um further, and
the next one 5 um nearer. The drop is judged by the sign-off ir check on both
rails, and its figures are estimates, since the macros have a typical view
only. As in revision A, the sign-off adds the specification's 3 mW and 1.5
mW for each macro to its Liberty power (about 78 mW for the twelve), so the
drop is judged with more macro power than the specification states.
Revision A's worst VDD point lay in the fourth pair's channel, whose cells
grow from at most 464.8 to 513.0 um2 in the derivative, and its worst VSS
point at the south-east register file.

Density by region
~~~~~~~~~~~~~~~~~

The derivative keeps revision A's south band, fences and row height, so the
lost area comes almost all out of the north region, which shrinks from
11,258.6 to 8,706.3 um2 of free area while its logic stays where Tx in and
the trees put it. Each region's figures below are those of ``make regions``
on revision A (regions-1) and on the derivative's placed and routed layouts
(build compact-3, run regions-2). Utilization counts cells and taps over the
free area, and fill is left out.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 14 24

   * - Region
     - Revision A free (um2)
     - Revision A placed, routed
     - Derivative free (um2)
     - Derivative placed, routed
   * - North region, outside the exit fence
     - 11,258.6
     - 52.7%, 54.7%
     - 8,706.3
     - 63.0%, 66.0%
   * - Passthrough exit fence
     - 385.4
     - 53.2%, 53.5%
     - 389.7
     - 52.6%, 52.7%
   * - Pair channels 0 to 3, each
     - 860.7
     - 45.9 to 54.0%, 52.1 to 60.9%
     - 823.5
     - 57.9 to 62.3%, 63.6 to 67.0%
   * - Register files' channel
     - 713.7
     - 65.2%, 68.1%
     - 686.7
     - 73.3%, 77.3%
   * - Above the register files
     - 423.2
     - 63.6%, 68.0%
     - 410.3
     - 73.7%, 77.2%
   * - Strip east of the register files
     - 240.8
     - 5.5%, 5.7%
     - 175.8
     - 15.8%, 15.8%
   * - South band, outside the entry fence
     - 2,060.4
     - 51.0%, 53.3%
     - 1,963.5
     - 57.7%, 60.4%
   * - Passthrough entry fence
     - 368.4
     - 56.7%, 81.0%
     - 368.4
     - 56.3%, 71.8%
   * - Whole core
     - 18,916.5
     - 52.1%, 55.4%
     - 15,997.1
     - 61.5%, 65.2%

Each channel held 766 to 840 registers in regions-1 (377 to 390 of write
staging, 251 to 258 of read staging, 113 to 167 of insertion, up to 73 of
the egress and up to 48 of the checksum path), and the derivative's hold 741
to 909 (regions-2). The placer moved some of the north region's logic into the
channels and the south band, which is why they fill more than their lost
width alone would give. The register files' channel and the region above it
are the densest parts of the core at 77% routed, and they routed with no
router violation.

Global placement runs at a density of 0.70 (revision A 0.62, 10 points over
its average), and the fences keep their density of 0.55. The floorplan
script sizes each fence from its registers at that density, so the fences
are not copies of revision A's. The entry fence spans the Rx in pins over
the south band (34.1 by 10.8 um). The exit fence runs from the middle of
the north edge to the middle of its eastern third, 72.16 um here against
75.13 um in revision A, and takes as many whole rows as its 560 registers
need at 0.55, 20 rows (5.40 um) against revision A's 19 (5.13 um). No congestion guard
was needed. The flow's own placement report counts the overlap of two halos
twice and reads 63.5%, against 61.5% here and in the floorplan check.

Judged before detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is judged at the placement stage's trial global route and again
at the routing stage's global route, before detailed routing starts.
Detailed routing starts only with overflow 0 on every layer, no area above
120% of what detailed routing can fill, at most 2.5% of the die above 100%,
and setup at SS within 10 ps of 0 after the repair at global route. The
margins rest on revision A, whose setup rose by 8.7 ps from global route to
the routed flow report and by 9.3 ps more at sign-off (route-3, signoff-3).
The congestion map of the placed layout (``make congestion-map``) shows
where the crowding lies.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Revision A, rebuilt for regions-1
     - Derivative, compact-3
   * - Overflow, every layer
     - 0 at placement and at routing
     - 0 at placement and at routing
   * - Tightest area
     - 116% at (131.1, 6.8) um in the south band at placement, 116% at
       (110.6, 12.5) um over the entry fence at routing
     - 118% at (108.3, 139.1) um under the north edge, west end of the exit
       fence, at placement and at routing
   * - Share of the die above 100%
     - 1.0% at placement, 1.2% at routing
     - 1.7% at placement, 2.1% at routing
   * - Routing usage, all layers
     - 21.55% at placement, 22.19% at routing
     - 24.07% at placement, 24.82% at routing
   * - Setup at SS, tx_clk, in the flow
     - +46.5 ps at placement, +7.8 ps at global route, +16.5 ps routed
     - +34.7 ps at placement, -7.5 ps at global route, +13.4 ps routed
   * - Hold at FF, tx_clk, in the flow
     - +4.9 ps routed
     - +5.8 ps routed

Floorplan check
~~~~~~~~~~~~~~~

The derivative's floorplan check holds its placed layout to these figures,
and each level's check must be seen to fail on the other level's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Derivative
   * - Utilization at placement
     - 52% +/- 3 (52.1%)
     - 62% +/- 3 (61.5%)
   * - Die area
     - at most 34,100 um2 (34,080 um2)
     - at most 30,670 um2 (30,628 um2)
   * - Aspect, long edges north and south
     - 1.5 +/- 0.05 (1.491)
     - 1.5 +/- 0.05 (1.530)
   * - Pair channel, pair gap, register-file channel (+/- 0.1 um)
     - 12, 2, 12 um
     - 11.6, 0.5, 11.6 um
   * - Macro halo, as keep-out
     - 1.0 um
     - 1.0 um
   * - South band (+/- 0.3 um)
     - 12 um (11.88 placed)
     - 12 um (11.88 placed)

Every other item of the check (pin sides and spans, macro orientation, taps,
scan chains, passthrough stages and layers) is the same rule at both levels.

Functional ECO: largest packet 9,216 bytes
------------------------------------------

The chip's largest frame becomes 9,216 bytes, so both top-level revisions
take a functional ECO on their routed databases. A packet longer than 9,216
bytes (1,152 segments) is dropped whole and counted once in
``tx_out_drop_count``, where the limit was 9,600 bytes. Nothing else at the
ports changes. Level ``cso_reva1`` is the ECO on revision A's routed layout
and ``cso_revb1`` the same ECO on revision B's. Each keeps its revision's
limits, outline, pins and port budgets, with its configuration in
``signoff/NAME.toml`` and its build in ``build/NAME``. The compact
derivative keeps release 1.1's function. It can take the same stage on its
own database if the chip adopts it.

Patched sources
~~~~~~~~~~~~~~~

The change is one patch, ``eco/max_packet_9216.patch``, which make applies
once to copies of ``rtl/`` and ``tb/`` in ``build/eco/src``. Both ECO levels
take that copy and its one synthesis (``build/eco/1_synth.v``), which is
also the netlist that sign-off's equivalence check compares with. ``rtl/``
and ``tb/`` stay as released, so ``cso``, ``cso_revb`` and ``cso_compact``
rebuild byte for byte.

In the RTL the patch changes ``MAX_PACKET_BYTES`` in ``cso_pkg``, which only
the ingress reads. Its eight comparators (one for each segment position of
an ending beat) then compare the open packet's segment count with
1,152 - s instead of 1,200 - s. No width changes, since 11 bits of segments
still cover 9,216 bytes. With c the count before a beat, a 9,216-byte
packet reaches c = 1,151 - s and passes at every end position, while 9,217,
9,223 and 9,224 bytes all take 1,153 segments and drop at each comparator's
threshold.

The model and the bench take the new limit. The sustained run's largest
packet becomes 9,216 bytes, so that it still drops nothing, and every test
that used a 9,600-byte packet as a passing one uses 9,216 bytes. The new
test ``largest_packet`` sends 9,216-byte packets (which pass) and 9,217,
9,223, 9,224 and 9,600-byte packets (each dropped and counted once), every
size from start segments 0 to 7 so that its last beat ends at every segment
position, once sharing a beat with a short packet in slice 1 and once
starting in slice 1 behind one. It then resets ``tx_clk``'s domain in the
middle of a 9,600-byte packet, once at 1,120 segments and once at 1,168,
on either side of the limit. The patched bench run on the released RTL must
fail at its first 9,217-byte packet, which comes out instead of being
dropped (``make eco-bench-released``).

Finding the change in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, and the patched synthesis differs from
the released one well beyond the comparators (59,109 cells against 59,167),
since its optimizer restructures the whole netlist. Copying the changed
registers' cones from the patched netlist took 178 new cells in a first
try (run fn-eco-trial-1), and setup then missed by 113 ps after repair. A
substitution chosen by the endpoints it mends alone took 23 cells
(fn-eco-trial-2), but added five gates to the path from ``open_valid`` to the
write pointer, which then missed setup by 31 ps.

``flow/eco_patch.py`` finds a smaller change. It simulates both netlists on
8,192 random vectors, with the same values on registers, ports and macro
outputs of the same name. Half of the vectors put the segment count between
1,100 and 1,250, so that the rare values at the limit are seen often.
Registers whose next state then differs are the change's endpoints. The
script tries each released net of the change's region replaced by each
patched net of its region, or its complement, starting with the edge of the
change (released nets whose values the patched netlist lacks, and patched
nets whose values are new). It keeps the substitution that adds the fewest
logic levels at the released net's place among those that mend endpoints,
then the one that mends the most, until every endpoint agrees. A new net's
gates come from the patched netlist, and every input whose values a
released net already has is taken from that net.

Random vectors can miss a case (a packet that ends at a late segment
position is rare among them), so the plan is proved before it is used. The
SMT solver compares every register, macro and port input that the segment
count reaches, in the start netlist with the plan applied against the
patched netlist, from the same register values. A counterexample joins the
vectors and the search runs again. For both levels the first plan failed
the proof, and the second, with one counterexample, passed (run fn-eco-2). An
earlier plan that was not proved gave six new cells and failed sign-off's
equiv and rtl checks on 13 registers of the ingress (signoff-b1-1). Sign-off
then proves the routed netlist equal to the patched synthesis (equiv) and
to the patched RTL (rtl).

ECO stage
~~~~~~~~~

``flow/eco_function.tcl`` runs the plan on the level's start database,
revision A's routed layout for A1 and revision B's ECO result for B1. The
Makefile gives each level its start level and constraints
(``ECO_START_NAME``, ``ECO_SDC_NAME``), so both levels run the same script. It saves a database after each step
(``7_1_patch`` to ``7_4_repair``):

#. Time the start layout under the level's constraints.
#. Take out the fill, recording each filler's name, cell and place.
#. Add the new cells and nets, and hand every load of each replaced net to
   its new net. Remove the cells that then drive nothing, round by round.
#. Place each new cell at the mean of the placed cells it joins, then move
   every new cell twenty times to the mean of its nets' centres, so that
   short chains lie straight between their fixed ends. Legalize with every
   other cell locked.
#. Strip the touched nets' wires and route them again, incrementally.
#. Repair setup, hold, slew and capacitance on extracted wires with revision
   B's margins (20 ps of setup, 5 ps of hold), round by round.
#. Put back every start filler whose sites are still free, under its own
   name, and fill what is left with new fillers.

Timing at the changed registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparators sit in the ingress beside the input register in the
north-west, and the drop decision runs about 150 um south and up to 190 um
across. Setup at SS and hold at FF at those endpoints, before and after the
ECO, are in ``reports/7_eco_start_endpoints.rpt`` and
``reports/6_final_endpoints.rpt`` of each level's build. Run fn-eco-2 gave:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Registers
     - Count
     - A1 setup before
     - A1 setup after
     - B1 setup before
     - B1 setup after
   * - Drop flag and slice drop
     - 2
     - +211.3 ps
     - +211.6 ps
     - +194.6 ps
     - +197.0 ps
   * - Drop counter
     - 17
     - +136.5 ps
     - +136.5 ps
     - +136.5 ps
     - +136.5 ps
   * - Write pointer
     - 9
     - +74.6 ps
     - +76.0 ps
     - +74.7 ps
     - +78.5 ps
   * - Segment count and store valid
     - 12
     - +219.5 ps
     - +219.5 ps
     - +202.2 ps
     - +204.4 ps
   * - Write-enable staging
     - 32
     - +160.3 ps
     - +160.3 ps
     - +160.3 ps
     - +160.3 ps

Hold at FF at the same registers is unchanged on both levels (+11.3 to
+21.6 ps).

Frozen and counted
~~~~~~~~~~~~~~~~~~

A functional change gives some registers a new next state, so the sign-off
configuration's ``[frozen]`` table can't keep logic. It keeps placement,
clock trees, pins, pin order and outline. Its ``except`` list names only
the start cells that the ECO removes or moves, each group with its reason.
``signoff/frozen_except.py`` writes that table from the ECO's change list,
and ``make frozen-except`` fails when the committed table differs from the
one the layout gives. The check leaves fill out of placement, and names in
``except`` that match no change fail it, so the fill that left its place is
recorded in the change list (``fill_removed``) and not in ``except``.

``tests/eco_changes.py`` lists every added, removed, resized and moved
instance against the start layout, with fill counted apart. The limit is 3%
of the instances, as for revision B, and the ECO is expected under 0.5%.

Revision C: spare cells and decap fill
--------------------------------------

Revision C (``cso_revc``) is the block's layout for the chip's next
full-mask tape-out. It takes revision B1's function (the patched sources of
the functional ECO and their one synthesis, ``build/eco/1_synth.v``),
revision B's pins and port budgets (Tx out 490 ps, ``tx_out_ready`` 470 ps,
the exits 500 ps in the eastern third of the north edge), and revision A's
outline of 225.4 by 151.2 um with its macro row, channels, grid and feed
points. It is laid out afresh through revision A's stages, with spare cells
and decap cells. Its configuration is ``signoff/cso_revc.toml`` and its
build ``build/cso_revc``. The five released levels rebuild byte for byte.

Level settings
~~~~~~~~~~~~~~

The flow reads ``flow/config.tcl`` first and the level's file
(``flow/levels/LEVEL.tcl``) last, so a level file overrides every default.
Revision A's file states its own values, and the ECO levels read it before
their own. A step that a level leaves out (an empty list, a zero) does
nothing, and its script still runs the same commands for the other levels.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Setting
     - Revision A
     - Revision C
   * - ``rx_out_third``, exits on the north edge
     - ``middle``
     - ``east``
   * - ``passthrough_out_span``, second stage's fence (die width)
     - 1/2 to 5/6
     - 2/3 to 59/60
   * - ``passthrough_relay_density``
     - 0 (no relay)
     - 0.3
   * - ``reset_path_edits``
     - 0
     - 1
   * - Setup margin at placement, tree, routing
     - 10, 10 and 5 ps (the defaults)
     - 20, 20 and 10 ps
   * - ``hold_margin`` (tree), ``route_hold_margin`` (global routes),
       ``routed_hold_margin`` (extracted wires)
     - 5, 10 and 0 ps
     - 5, 16 and 16 ps
   * - ``spare_group``, ``spare_rx_flops``
     - empty, 0
     - the group below, 2
   * - ``decap_cells``, ``decap_share``, ``decap_padding``
     - empty
     - DECAPx10 to x1, 0.5, 1 site
   * - ``fill_cells``
     - FILLER and FILLERxp5 in L, R and SL
     - the same

The floorplan check takes the exit band from ``rx_out_third`` and the spare
lattice from the spare settings, so the same check serves both revisions.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

The die, the macro row, the channels, the grid and the feed points are
revision A's. The 560 exits stand in the eastern third of the north edge in
revision B's order, and the second stage's fence runs under them from x =
150.3 to 221.6 um, one row band of 5.4 um. The first stage stays in its
fence in the south band over the Rx in pins (x = 79.0 to 113.1 um).

With the exits that far east, the first stage's 560 wires must also run
about 90 um east. Placement's repair buffered them on a straight line that
crosses the macros, and legalizing dropped those repeaters in the south
band east of the fence or at a channel's edge. On the first placement 3.1%
of the die was above 100% of what detailed routing can fill, against 1.0%
on revision A, and 190 of the 560 wires had a cell in the band east of the
fence. So the inverter behind each first-stage register (the one that
synthesis puts after QN) goes into a relay fence of its own, right above
the macro row over the first stage (x = 79.0 to 113.1 um, y = 98.0 to
100.4 um). Each wire then climbs about 90 um over the macros on M5 and M7,
which the macros leave free, and turns east in the north region where
every layer is free. The relay's nets are kept from buffering through
placement, and global placement runs in a session of its own, since repair
in the same session as the placer gave up at its first step (358 ps short)
when those nets were held. The relay's cells are sized only, and the later
stages' repairs see the nets free.

Revision B's three reset-path edits are a step of placement, made after
the port buffers: the Tx synchronizer's output mux and the inverter ahead of
it are copied beside the ``tx_rst_n`` pin (or its buffer, where placement
made one) and take the branch to ``tx_out_valid`` and ``tx_out_abort``, the
reset port buffers become SLVT, and after each hold repair the Rx
synchronizer's mux reads ``rx_rst_n`` ahead of its hold cell. Placement and
the tree repair setup with revision B's 20 ps margin. Routing repairs with
10 ps, because its repair on global routes sizes every cell together, and
at 20 ps it took SLVT cells to 26.8% of the design's, over the 25% limit.
The flow reports the reset paths at each stage
(``reports/*_reset_paths.rpt``). Scan chains are stitched again, 14 on
``tx_clk`` and 2 on ``rx_clk``.

Hold
~~~~

Revision A signed off at +4.5 ps of hold at FF, since the flow repairs to
10 ps and sign-off reads 4 to 5.5 ps less, and a chip's flat timing can
read a block's hold a few picoseconds worse again. Revision C keeps the
tree's margin of 5 ps, since a wider one there put about 2,000 more hold
cells round the south fence, repairs to 16 ps on the global routes, and
repairs again to 16 ps on extracted wires after detailed routing, where the
scan inputs and Rx inputs read up to 14 ps under their global-route figures.
It aims at +10 ps at FF in sign-off.

Spare cells
~~~~~~~~~~~

Spares are created after the scan stitch, in groups on a lattice of 30 um
over every standard-cell region. Each region gets as many lattice points as
its size allows, at least one, and a point inside a passthrough fence moves
to the nearer side of the fence. A group's cells start on a small grid
around its point, four to a row, and detailed placement legalizes them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Each group
     - Notes
   * - INVx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1, OAI22x1,
       XOR2x1 (RVT)
     - 2, 1, 2, 2, 1, 1, 1, 1, 1
     - Inputs on the group's tie, outputs open, dont_touch
   * - SDFHx1 (the design's scan flop, LVT)
     - 1
     - On ``tx_clk``, D, SI and SE on the tie, left free for the tree
   * - TIELOx1
     - 1
     - dont_touch, its net ``spare_*_low``

Beside each of the three passthrough fences (entry, exit and relay) stand
two more flops on ``rx_clk`` and a tie. Every spare cell is named
``spare_*``, and the stitcher and the scan checks skip exactly those names.

Run revc-6 (in the runs records) placed 555 spare cells, 0.9% of the
64,991 placed cells. Its spare check found every standard cell within
22.3 um of a group (95th percentile 15.7 um), and every group within 28.1 um
of its nearest neighbour.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Region
     - Groups
     - Cells
     - Where
   * - North region
     - 16
     - 224
     - Above the macro row, x = 1.1 to 224.3 um
   * - South band
     - 8
     - 112
     - Below the macro row, around the entry fence
   * - Buffer channels 0 to 3
     - 3 each
     - 42 each
     - Between the macros of each pair
   * - Register files' channel
     - 3
     - 42
     - Between the two register-file columns
   * - Entry, exit and relay fences
     - (Rx pairs)
     - 3 each
     - Two ``rx_clk`` flops and a tie beside each fence

By type the 555 cells are 78 INVx2, 39 BUFx4, 78 NAND2x1, 78 NOR2x1,
39 AND2x2, 39 OR2x2, 39 AOI22x1, 39 OAI22x1, 39 XOR2x1, 45 SDFHx1 and
42 TIELOx1. As routed, the core's utilization is 57.2% with the spares and
56.8% without (52.6% and 52.2% as placed), and SLVT cells are 22.7% of the
design's own 74,935 cells (logic, registers and hold cells, without spares,
decap, fill and taps).

Decap fill
~~~~~~~~~~

Decaps go into the rows' gaps after the repair on global routes and before
detailed routing, since decaps added after routing can break spacing to
wires. The power grid's analysis at SS ranks the rows by drop, so the
densest switching gets decap first, and each cell is weighted by its width
in sites (DECAPx10 22 sites down to DECAPx1 4). The level fills half of the
free sites. Every decap keeps one free site on each side, because decaps
carry M1 inside and the router needs those sites to reach neighbouring
pins. Plain fill then takes every gap left after routing, so every row is
filled. The ECO change count treats decaps as fill, so that a later
metal-only ECO neither counts them in the instance total nor counts a moved
decap as a changed cell.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Region (run revc-6)
     - Decaps
     - Area (um2)
     - Fill
     - Hold cells at global route
     - Hold cells routed
   * - North region
     - 13,931
     - 2,570.8
     - 90,606
     - 3,506
     - 3,580
   * - South band
     - 2,894
     - 532.4
     - 15,022
     - 924
     - 965
   * - Buffer channels 0 to 3
     - 246, 353, 490, 1,321
     - 43.3, 61.5, 89.0, 267.2
     - 37,437 in all
     - 2,404 in all
     - 2,492 in all
   * - Register files' channel
     - 831
     - 105.8
     - 4,971
     - 401
     - 421
   * - Beside and above the register files
     - 718
     - 188.9
     - 5,128
     - 83
     - 85
   * - Entry, exit and relay fences
     - 135, 535, 30
     - 20.5, 137.9, 6.9
     - 1,960 in all
     - 1,094, 153, 0
     - 1,109, 157, 0
   * - Whole block
     - 21,484
     - 4,024.3
     - 155,124
     - 8,565
     - 8,809

Checks
~~~~~~

``tests/check_spares.tcl`` (``make spare-check``) sorts the spares into
groups and Rx pairs by name and reports the distance from each standard
cell to its nearest group (largest and 95th percentile), the count by type
and region, the groups per region against the lattice, each group's
members, ties and flops, and the Rx pairs beside the fences. It writes the
spare list of the hand-off (name, type, location and tied pins). Its fault
run (``make spare-check-faults``) must fail on the layout with its spares
removed, on a group that lost a cell, and on a spare gate whose input left
its tie. The scan checks skip exactly the ``spare_*`` flops, and their
fault runs include a spare flop stitched into a chain and an unchained
design flop. ``make region-counts`` gives the table above.

Revision C1: latency behind dropped packets
-------------------------------------------

Revision C1 is revision C's design with a read side that meets the latency
rule behind dropped packets (section Backend), laid out afresh with
revision C's settings, constraints, outline, pins and pin order. Its
sources are revision C's with two more patches applied to a copy in
``build/eco_c1``: ``eco/latency_after_drop.patch``, which reads the next
packet's first row while a dropped head waits for its record, and
``eco/drop_runs.patch``, which adds the drop queue, skips a run of cut
packets in one cycle, steps over the oldest run wherever it lies, and no
longer queues the records of dropped packets. Only ``cso_revc1`` takes
them. Its [frozen] table keeps revision C's pins, pin order and outline, so
the chip's floorplan takes it in revision C's place.

Three layout settings differ from revision C's. The fixed netlist has
``rx_rst_n`` drive the Rx reset mux, 190 um east, through a port buffer of
its own, which repair may size. The port budgets are read again on the
global routes, after their repair, because read before any wires they count
from a register whose clock can come 40 ps later than the tree's mean. And
detailed routing starts within 25 ps of timing rather than 20, since the Tx
reset path to ``tx_out_valid`` read -21.5 ps at global route and +16.9 ps
routed (runs record "Packets between drop runs").

Checks
~~~~~~

The sign-off bench's latency test holds the directed cases behind one drop
and behind two and three drops queued while Tx out is held off. ``make
c1-directed`` runs ``drop_runs`` (one to three drops behind every packet
length from 64 to 1,024 bytes, with ``tx_out_ready`` rising at the short
packet's last beat or one or two edges earlier, in both write phases, then
two runs with a packet of one or two beats between them, placed four ways,
with ``tx_out_ready`` rising up to three edges early) and
``drop_behind_short`` in both simulators, and ``make c1-directed-before``
must see both fail on the latency rule on the sources without the drop
queue. ``make c1-seeds`` runs the functional ECO's three tests and the
latency test at seeds 1 to 60 in both simulators, on the fixed sources or,
with ``C1_SEED_SOURCES=revc``, on revision C's. The bench counts a packet
against the rule only when ``tx_out_ready`` was high at every edge from the
one that took its last beat in. Every test of revision C1's bench also
checks the idle cycles inside each packet on Tx out against the interface's
section Tx out.
