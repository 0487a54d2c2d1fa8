Gallery-CSO interface
=====================

Gallery-CSO sits on one transmit path between the Tx DMA engine and the
MAC. It takes whole packets on Tx in, writes the Internet checksums and the
SCTP CRC32c that each packet's profile asks for, and sends the packets on Tx
out in the order they arrived. It also carries the MAC-to-Rx-parser bus
across the block on the receive clock. This document gives what is seen at
the ports and in the profile table, fully enough to build a checker from.
The plan (Gallery-CSO plan) gives the structure behind it.

Ports
-----

All Tx ports are sampled and driven on the rising edge of ``tx_clk``, all Rx
ports on the rising edge of ``rx_clk``. Both resets are active low, and
section Resets gives how their pins must be driven.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``tx_clk``
     - in
     -
     - Transmit clock, 941 ps
   * - ``tx_rst_n``
     - in
     - async
     - Reset of the Tx path (everything but the passthrough)
   * - ``tx_in_valid``
     - in
     - tx
     - A beat is offered
   * - ``tx_in_ready``
     - out
     - tx
     - The block takes the beat offered in this cycle
   * - ``tx_in_data[511:0]``
     - in
     - tx
     - Eight segments of 8 bytes; segment s is ``data[64s+63:64s]``, the
       first byte on the wire in bits ``[64s+7:64s]``
   * - ``tx_in_sop[7:0]``
     - in
     - tx
     - Segment s holds a packet's first byte
   * - ``tx_in_eop[7:0]``
     - in
     - tx
     - Segment s holds a packet's last byte
   * - ``tx_in_empty[23:0]``
     - in
     - tx
     - ``empty[3s+2:3s]`` is the number of unused bytes at the end of an
       ``eop`` segment (0 to 7), and is ignored in every other segment
   * - ``tx_in_desc[127:0]``
     - in
     - tx
     - Descriptor of the first packet that starts in the beat in
       ``[63:0]``, of the second in ``[127:64]``. A slot without a packet
       is ignored
   * - ``tx_out_valid``
     - out
     - tx
     - A beat is offered to the MAC
   * - ``tx_out_ready``
     - in
     - tx
     - The MAC takes the beat offered in this cycle
   * - ``tx_out_data[511:0]``, ``tx_out_sop[7:0]``, ``tx_out_eop[7:0]``,
       ``tx_out_empty[23:0]``
     - out
     - tx
     - As on Tx in
   * - ``tx_out_abort``
     - out
     - tx
     - The Tx path is in reset. The MAC ends any packet it holds open as
       an error. Valid whether or not ``tx_out_valid`` is high
   * - ``tx_out_bad_count[15:0]``
     - out
     - tx
     - Packets passed unchanged because of a bad descriptor or header,
       modulo 65,536
   * - ``tx_out_drop_count[15:0]``
     - out
     - tx
     - Packets dropped because they were longer than the largest packet
       (9,600 bytes in revisions A and B, 9,216 bytes in A1, B1, C and
       C1), modulo 65,536
   * - ``rx_clk``
     - in
     -
     - Receive clock, 1,000 ps, asynchronous to ``tx_clk``
   * - ``rx_rst_n``
     - in
     - async
     - Reset of the passthrough's sideband gate
   * - ``rx_in_data[511:0]``, ``rx_in_sideband[47:0]``
     - in
     - rx
     - Passthrough in, from the MAC
   * - ``rx_out_data[511:0]``, ``rx_out_sideband[47:0]``
     - out
     - rx
     - Passthrough out, to the Rx parser, two ``rx_clk`` cycles later
   * - ``scan_en``
     - in
     -
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     -
     - Scan test mode. Bypasses both reset synchronizers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains 0 to 13 on ``tx_clk``, 14 and 15 on ``rx_clk``

In functional operation ``scan_en`` and ``scan_mode`` are held low. The bad
count takes in a packet no later than 4 cycles after the packet's last beat
leaves Tx out. The drop count takes in a dropped packet no later than 4
cycles after the first beat of the next packet that leaves Tx out, or, when
none leaves after it, no later than 8 cycles after the later of its own last
beat arriving and the last beat of the packet before it on Tx out leaving.

Pins and budgets
~~~~~~~~~~~~~~~~

The block comes in two revisions for the chip's two top-level revisions.
They differ at the ports only in where the ``rx_out_*`` exits lie and in
three budgets. Spans are the pins' positions along the edge from the die's
south-west corner (x on the north and south edges, y on the west edge), as
routed in route-3 (revision A) and eco-1 (revision B). Budgets are the
functional-mode delays outside the block, counted from the mean clock
arrival at the registers, with every minimum delay at 0 ps. Gallery-CSO
integration notes give the pin order and layers.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 14 19 19

   * - Ports
     - Edge
     - Span A (um)
     - Span B (um)
     - Budget A
     - Budget B
   * - ``tx_in_*`` inputs
     - north
     - 1.068 to 74.064
     - the same
     - input 375 ps
     - input 375 ps
   * - ``tx_in_ready``
     - north
     - 74.064
     - the same
     - output 375 ps
     - output 375 ps
   * - ``tx_out_*`` outputs: data, ``sop``, ``eop``, ``empty``
     - south
     - 18.972 to 173.100, segment s under its buffer column
     - the same
     - output 395 ps
     - output 490 ps
   * - ``tx_out_valid``, ``tx_out_abort``
     - south
     - 17.964, 18.492
     - the same
     - output 395 ps
     - output 490 ps
   * - ``tx_out_bad_count``, ``tx_out_drop_count``
     - south
     - 192.396 to 220.240
     - the same
     - output 395 ps
     - output 490 ps
   * - ``tx_out_ready``
     - south
     - 18.256
     - the same
     - input 375 ps
     - input 470 ps
   * - ``rx_in_*``
     - south
     - 79.548 to 112.720
     - the same
     - input 450 ps
     - input 450 ps
   * - ``rx_out_*``
     - north
     - 76.188 to 149.200 (middle third)
     - 151.308 to 224.336 (eastern third)
     - output 450 ps
     - output 500 ps
   * - Clocks, resets, scan
     - west
     - 100.572 to 147.472
     - the same
     - scan and test ports 375 ps, resets one clock period to the ports
       they gate
     - the same

The ``rx_out_*`` exits keep their order in revision B (``rx_out_data[0]``
westmost, ``rx_out_sideband[47]`` eastmost). In scan shift every port has
3 ns on each side in both revisions.

Revision C, the layout for the chip's next full-mask tape-out, has revision
B's pins, order and budgets in revision A's outline, so a top built for
revision B takes it without change at the ports. Revisions A1 and B1 keep
the pins and budgets of A and B.

Tx in
-----

A beat is transferred on a rising edge of ``tx_clk`` at which both
``tx_in_valid`` and ``tx_in_ready`` are high. ``tx_in_ready`` does not depend
on ``tx_in_valid``. The DMA engine keeps to these framing rules:

* A packet starts at byte 0 of a segment and is at least 1 byte long.
* A beat holds segments of at most two packets. Segments between one
  packet's ``eop`` and the next packet's ``sop`` are idle and are ignored.
* Every packet gets exactly one descriptor, in the beat of its ``sop``.
* A packet ends with an ``eop`` before the next ``sop``.

Segments that arrive while no packet is open (a packet's tail after a Tx
reset, for example) are dropped without a count.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - ``profile``
     - Index into the profile table
   * - ``[4]``
     - ``config``
     - The packet is a configuration packet
   * - ``[7:5]``
     - reserved
     - Ignored
   * - ``[15:8]``
     - ``outer_l3``
     - Byte offset of the outer IP header from the packet's first byte
   * - ``[23:16]``
     - ``outer_l4``
     - Byte offset of the outer L4 header
   * - ``[31:24]``
     - ``inner_l3``
     - Byte offset of the inner IP header of a tunneled packet
   * - ``[39:32]``
     - ``inner_l4``
     - Byte offset of the inner L4 header
   * - ``[63:40]``
     - reserved
     - Ignored

Profile table
~~~~~~~~~~~~~

The table has 16 entries of 8 bits. After a Tx reset every entry is 0, which
passes packets unchanged and uncounted.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - ``[0]``
     - ``ipv4_sum``
     - Write the outer IPv4 header checksum. Ignored when ``outer_ipv6`` is 1
   * - ``[1]``
     - ``outer_ipv6``
     - The outer IP header is IPv6, else IPv4
   * - ``[3:2]``
     - ``outer_kind``
     - Outer L4: 0 none, 1 TCP, 2 UDP, 3 SCTP
   * - ``[4]``
     - ``tunnel``
     - The packet carries an inner IP packet at ``inner_l3``
   * - ``[5]``
     - ``inner_ipv6``
     - The inner IP header is IPv6, else IPv4
   * - ``[7:6]``
     - ``inner_kind``
     - Inner L4: 0 none, 1 TCP, 2 UDP, 3 SCTP. Ignored when ``tunnel`` is 0

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet whose descriptor has ``config`` set writes one profile entry and is
dropped. It leaves nothing on Tx out and is not counted, whatever its length.
Take bytes 0 to 3 of the packet as a little-endian word W (byte 0 in
``W[7:0]``). The packet writes ``W[23:16]`` into entry ``W[3:0]``. The other
bits are ignored. A configuration packet shorter than 4 bytes writes
nothing. Any other writes its entry, even one longer than the largest
packet.

The write takes effect in packet order. A packet uses the entry as it stands
after every configuration packet whose ``sop`` came before its own, and before
any whose ``sop`` comes after. This holds inside one beat too: a data packet
in the second slot of a beat sees a configuration packet in the first slot
of the same beat, and a data packet in the first slot does not see one in
the second slot. Each packet's entry is read once, at its ``sop``, so a later
write never changes a packet already started.

Checksums
---------

Each data packet is checked against its profile and then either changed as
below or passed unchanged. All offsets count bytes from the packet's first
byte. A level is *used* as follows: the outer level when ``ipv4_sum`` (with
IPv4), ``outer_kind`` or ``tunnel`` is set, the inner level when ``tunnel``
is set and ``inner_kind`` is not 0. A profile of 0 uses no level and the
packet passes unchanged without a count.

IP length
~~~~~~~~~

Each used level takes the length of its IP packet from its own IP header,
never from the frame size, so that padding after the IP packet is left out.
The IP end of a level is

* IPv4: ``L3 + total_length``, with the 16-bit total length at ``L3 + 2``;
* IPv6: ``L3 + 40 + payload_length``, with the 16-bit payload length at
  ``L3 + 4``.

The L4 length of a level is ``ip_end - L4``. Multi-byte header fields are
big-endian, with the byte at the lower offset first on the wire.

Sums
~~~~

A sum is the ones'-complement sum of 16-bit big-endian words, each starting
at an even offset, taken modulo 0xFFFF with a zero residue written as
0xFFFF. The checksum written is the bitwise complement of the sum, so it is
never 0xFFFF. A UDP checksum that comes out as 0x0000 is written as 0xFFFF.
A field is taken as zero in its own sum, whatever the packet holds there. A
sum that covers a field of another level takes that field as the block
writes it. An inner header field that lies on the outer L4 checksum field is
taken by the inner level as the DMA engine delivered it (an inner IPv6
header at ``outer_l4 + 8`` behind an outer TCP header, for example, has its
source address start on the outer checksum).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Field
     - Written at
     - Sum over
   * - Outer IPv4 header
     - ``outer_l3 + 10``
     - Bytes ``outer_l3`` to ``outer_l4 - 1``
   * - Outer TCP or UDP
     - ``outer_l4 + 16`` (TCP), ``outer_l4 + 6`` (UDP)
     - Bytes ``outer_l4`` to the outer IP end, and the pseudo-header
   * - Inner TCP or UDP
     - ``inner_l4 + 16`` (TCP), ``inner_l4 + 6`` (UDP)
     - Bytes ``inner_l4`` to the inner IP end, and the pseudo-header

The pseudo-header adds the source and destination addresses as they stand in
the level's IP header (IPv4 bytes ``L3 + 12`` to ``L3 + 19``, IPv6 bytes
``L3 + 8`` to ``L3 + 39``), the protocol number (6 for TCP, 17 for UDP) and
the L4 length. The protocol comes from the profile, not from the packet.

The outer sum of a tunneled packet covers the inner checksum or inner CRC as
the block writes it, because the block writes the inner fields first. The
inner IPv4 header checksum is left as the DMA engine delivers it.

CRC32c
~~~~~~

The SCTP level is the outer level when ``outer_kind`` is 3 and the inner
level when ``inner_kind`` is 3. A packet has at most one. Its CRC is the
CRC32c of RFC 3309 (reflected, initial value 0xFFFFFFFF, final complement)
over bytes ``L4`` to the IP end, with bytes ``L4 + 8`` to ``L4 + 11`` taken
as zero. The 32-bit result V is written at ``L4 + 8`` least significant byte
first, so the byte at ``L4 + 8`` is ``V[7:0]``. The CRC32c of the ASCII
string "123456789" is 0xE3069283, the check value of CRC-32/ISCSI in the
Catalogue of parametrised CRC algorithms. RFC 3720, appendix B.4, gives
further 32-byte examples.

Bad packets
~~~~~~~~~~~

A data packet is passed unchanged and counted in ``tx_out_bad_count`` when
any of these holds for a level that it uses. Let ``len`` be the packet's byte
count, and the minimum L4 header 20 bytes for TCP, 8 for UDP, 12 for SCTP
and 0 for none.

* ``L3`` or ``L4`` is odd.
* ``L4 < L3 + 20`` for IPv4, ``L4 < L3 + 40`` for IPv6.
* The IP length field does not lie wholly inside the packet.
* ``ip_end < L4 + minimum L4 header``, or ``ip_end > len``.
* For the inner level, ``inner_l3 < outer_l4 + 8``, or the inner IP end
  lies beyond the outer IP end.
* ``tunnel`` is set and ``outer_kind`` is 3.

A packet that passes is changed only inside its own bytes, and only at the
fields that its profile selects.

Oversize packets
~~~~~~~~~~~~~~~~

The largest packet depends on the revision. A longer data packet is dropped
whole and counted once in ``tx_out_drop_count``. Its beats are taken from Tx
in at the full rate, so the DMA engine is never stalled by it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Revision
     - Largest packet
     - Segments
   * - A and B, and the compact derivative
     - 9,600 bytes
     - 1,200
   * - A1 and B1 (functional ECO), C and C1
     - 9,216 bytes
     - 1,152

A packet of 9,217 bytes already takes 1,153 segments, so 9,217, 9,223 and
9,224 bytes are dropped alike in A1, B1, C and C1, and a packet of 9,216
bytes passes whatever segment of its last beat it ends in.

Tx out
------

A beat is transferred on a rising edge of ``tx_clk`` at which both
``tx_out_valid`` and ``tx_out_ready`` are high. Once ``tx_out_valid`` is high
the beat on Tx out holds until it is transferred. ``tx_out_valid`` does not
depend on ``tx_out_ready`` in the same cycle. A packet that leaves with
``tx_out_ready`` high from its first beat to its last has at most one idle
cycle (``tx_out_valid`` low) between its beats when ``tx_out_ready`` was
also high at the four edges before its first beat, and at most three
otherwise. A MAC that starts a frame before it holds all of it must hold
enough beats to cover them.

Packets leave in the order they arrived, each segment in the segment
position it had on Tx in, with the same ``sop``, ``eop`` and ``empty``. Bytes
beyond ``eop`` in the last segment and idle segments carry no meaning. A
beat on Tx out holds segments of at most two packets. When a beat on Tx in
held the end of one packet and the start of another, the two may leave in
one beat or in two. In the second case the first beat holds the first
packet's segments and the second beat the later packet's, the other segments
idle in each. A beat of Tx in whose segments all belong to dropped or
configuration packets gives no beat on Tx out.

Latency counts from the edge that transfers a packet's last beat on Tx in
to the edge that transfers its first beat on Tx out. While ``tx_out_ready``
stays high from the edge that takes a packet's last beat on Tx in to the
edge that transfers its first beat on Tx out, that first beat leaves at most
11 cycles after the last beat arrived, or at most 2 cycles after the
previous packet's last beat left, whichever is later. The second
term is there because packets leave in order at the rate they came in, so a
short packet that follows a long one waits for it. For example, a 1-beat
packet taken right after a 150-beat one leaves about 150 cycles later, while
the same packet taken on its own leaves within 11.

Revisions A, B, A1, B1 and C and the compact derivative miss this rule
behind dropped oversize packets, in four cases:

* A packet that follows a dropped packet when the packets ahead finish
  leaving as the drop's record arrives, about nine cycles after its last
  beat, can leave after 12 cycles.
* When short packets queue behind a long one so that a dropped packet is
  the fourth or a later packet counted from the head, the packet behind it
  can leave after 12 cycles.
* When two or three dropped packets queue back to back behind a packet
  while ``tx_out_ready`` is low, the packet behind them can leave one or
  more cycles past the rule, since each drop is skipped in a cycle of its
  own.
* When a one-beat packet lies between two runs of dropped packets queued
  while ``tx_out_ready`` is low, the packet behind the second run can leave
  one cycle past the rule.

Revision C1 meets the rule in these cases. It skips a run of dropped
packets in one cycle and reads the first row of the packet after the run
ahead of time, wherever the run lies in the queue, and a skip that lands
just ahead of the next run reads the first row behind that run.

The block takes one beat per cycle without a break for as long as
``tx_out_ready`` stays high, for any mix of packets of 42 bytes or more
(an Ethernet, IPv4 and UDP header with no payload). Shorter packets are
handled in full, but after a long packet they can fill the store's 256
records, and ``tx_in_ready`` then falls until the backlog drains.

Passthrough
-----------

``rx_out_data`` and ``rx_out_sideband`` follow ``rx_in_data`` and
``rx_in_sideband`` two ``rx_clk`` cycles later. The data path has no reset.
``rx_out_sideband`` is forced to zero while the Rx path is in reset.

Resets
------

Each reset pin is taken in through a two-stage synchronizer in its own
domain. It asserts at once and releases on the second rising edge of its
clock after the pin rises. Each pin must fall from a register on its own
clock (``tx_rst_n`` on ``tx_clk``, ``rx_rst_n`` on ``rx_clk``), because
ports follow it through gates: ``tx_in_ready``, ``tx_out_valid`` and
``tx_out_abort`` follow ``tx_rst_n``, and ``rx_out_sideband`` follows
``rx_rst_n``. The chip times that edge through the timing models' arcs to
the DMA engine, the MAC and the Rx parser (Gallery-CSO integration notes,
section Resets).

A Tx reset (``tx_rst_n`` low) does the following at once, without waiting
for a clock edge: ``tx_in_ready`` and ``tx_out_valid`` fall and
``tx_out_abort`` rises. While the reset lasts, no beat is taken or sent. It
empties the packet buffer and the store, clears the profile table, the open
packet, the counters and every pipeline. The passthrough keeps running.
``tx_out_abort`` falls when the synchronizer releases. ``tx_in_ready`` rises
at the first edge after that, and the first beat can be taken at the edge
after it. A packet partly taken on Tx in before the reset is lost, and its
tail, if the DMA engine sends it afterwards, is dropped as segments with no
open packet. A packet partly sent on Tx out is ended by ``tx_out_abort`` at
the MAC. Packets completely sent before the reset are unaffected.

An Rx reset (``rx_rst_n`` low) forces ``rx_out_sideband`` to zero at once,
for as long as the reset lasts and until the synchronizer releases. The
passthrough data keeps flowing, and the first beat sampled after the release
reaches ``rx_out_sideband`` unchanged. The Tx path keeps running.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration write and a lookup of the same entry in one beat
     - The lookup of a packet whose ``sop`` comes earlier in the beat sees
       the old value, a later one sees the new value
   * - Two configuration packets in one beat writing one entry
     - The second value stays
   * - A store record read and written in one cycle
     - Cannot happen: a record is read only after the cycle in which it was
       written. Seen as latency only
   * - A buffer row rewritten while it is read
     - The read returns the row as it stood before the write. A beat that
       was not yet written when it was staged is read again before use, so
       Tx out never sends stale data
   * - A shared beat under back-pressure
     - Split into two beats as under Tx out. A beat once offered on Tx out
       never changes until it is transferred
   * - A transfer offered in the cycle ``tx_rst_n`` falls
     - Not taken, because ``tx_in_ready`` falls with the pin. A beat on Tx
       out in that cycle is not transferred
   * - A transfer offered in the first cycle after the Tx synchronizer
       releases
     - Not taken, since ``tx_in_ready`` is low in that cycle.
       ``tx_in_ready`` rises at the next edge, and the beat is taken at a
       later edge at which both are high
   * - ``tx_out_ready`` falls in the cycle a beat is first offered
     - The beat holds, and the next beat waits in the skid register
