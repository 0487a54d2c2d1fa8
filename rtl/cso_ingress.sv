// Tx ingress, stages I0 and I1. I0 registers each beat beside the Tx in pins,
// and ready falls only when free buffer rows or store records run short.
// I1 splits the beat into at most two slices, one for each packet, tags each
// data packet with its sequence number, profile, offsets and buffer address,
// and carries the open packet's length, IP length fields and oversize state
// from beat to beat. Configuration packets write the profile table and stop here.
module cso_ingress
  import cso_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [511:0]          in_data,
  input  logic [7:0]            in_sop,
  input  logic [7:0]            in_eop,
  input  logic [23:0]           in_empty,
  input  logic [127:0]          in_desc,
  output logic                  ready_q,

  input  logic [8:0]            free_beat,
  input  logic [7:0]            free_seq,

  output logic [511:0]          beat_data,
  output logic                  store_valid,
  output logic [8:0]            store_beat,
  output logic [1:0]            start_valid,
  output logic [1:0][7:0]       start_seq,
  output logic [1:0][8:0]       start_beat,
  output logic [1:0][2:0]       start_seg,
  output logic [1:0]            start_shared,

  output logic [1:0]            slice_valid,
  output logic [1:0][2:0]       slice_first,
  output logic [1:0][2:0]       slice_last,
  output logic [1:0]            slice_sop,
  output logic [1:0]            slice_eop,
  output logic [1:0][2:0]       slice_empty,
  output logic [1:0][13:0]      slice_base,
  output logic [1:0][7:0]       slice_seq,
  output logic [1:0][7:0]       slice_profile,
  output logic [1:0][31:0]      slice_offsets,
  output logic [1:0][8:0]       slice_start_beat,
  output logic [1:0][2:0]       slice_start_seg,
  output logic [1:0]            slice_drop,
  output logic [1:0][1:0]       slice_ip_end_valid,
  output logic [1:0][1:0][13:0] slice_ip_end
);

  localparam int MAX_SEGMENTS = MAX_PACKET_BYTES / 8;

  // Beats that the pointers do not count yet when ready is decided: the one
  // in I0, the one taken at this edge and the one taken at the next edge.
  // Each may take a buffer beat and start two packets.
  localparam int IN_FLIGHT_BEATS = 3;
  localparam int ROW_SPAN_LIMIT = 511 - IN_FLIGHT_BEATS;
  localparam int SEQ_LIMIT = 255 - 2 * IN_FLIGHT_BEATS;

  // First set bit, 0 when none
  function automatic logic [2:0] first_index(input logic [7:0] bits);
    first_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_index = 3'(i);
      end
    end
  endfunction

  // Set from the first set bit on
  function automatic logic [7:0] from_first(input logic [7:0] bits);
    from_first[0] = bits[0];
    for (int i = 1; i < 8; i++) begin
      from_first[i] = from_first[i - 1] | bits[i];
    end
  endfunction

  // Lowest set bit alone
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    logic [7:0] below;
    below = from_first({bits[6:0], 1'b0});
    lowest = bits & ~below;
  endfunction

  // One-hot segment that lies a one-hot distance after a one-hot start,
  // none when it falls past the beat
  function automatic logic [7:0] offset_hot(input logic [7:0] start, input logic [7:0] distance);
    for (int s = 0; s < 8; s++) begin
      offset_hot[s] = 1'b0;
      for (int f = 0; f <= s; f++) begin
        offset_hot[s] = offset_hot[s] | (start[f] & distance[s - f]);
      end
    end
  endfunction

  // Big-endian word in the segment of a one-hot mask. The word lane is picked
  // in every segment first because the lane index settles long before the mask.
  function automatic logic [15:0] pick_word(input logic [511:0] beat, input logic [7:0] seg_hot, input logic [1:0] word);
    logic [15:0] lanes;
    pick_word = 16'd0;
    for (int s = 0; s < 8; s++) begin
      lanes = beat[64 * s + 16 * word +: 16];
      if (seg_hot[s]) begin
        pick_word = pick_word | {lanes[7:0], lanes[15:8]};
      end
    end
  endfunction

  // IP end from a length field, held at the largest value on overflow so
  // that it still compares as past the packet's end
  function automatic logic [13:0] ip_end_of(input logic [15:0] length, input logic [8:0] start);
    logic [14:0] sum;
    sum = {1'b0, length[13:0]} + {6'd0, start};
    ip_end_of = (length[15:14] != 2'd0 || sum[14]) ? 14'h3FFF : sum[13:0];
  endfunction

  // I0 input register
  logic         in_take;
  logic         i0_clk;
  logic         i0_valid;
  logic [511:0] i0_data;
  logic [7:0]   i0_sop;
  logic [7:0]   i0_eop;
  logic [23:0]  i0_empty;
  logic [127:0] i0_desc;

  assign in_take = in_valid & ready_q;

  cso_clock_gate u_i0_gate (
    .clk        (clk),
    .enable     (in_take),
    .test_enable(scan_en),
    .gated_clk  (i0_clk)
  );

  always_ff @(posedge i0_clk) begin
    i0_data <= in_data;
    i0_sop <= in_sop;
    i0_eop <= in_eop;
    i0_empty <= in_empty;
    i0_desc <= in_desc;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= in_take;
    end
  end

  // Buffer and store pointers
  logic [8:0] write_beat;
  logic [7:0] next_seq;

  // Ready from free rows and records
  logic [8:0] beats_used;
  logic [9:0] row_span;
  logic [7:0] seqs_used;
  logic       room;

  // The head beat's row counts whole, since writing a row that still holds a
  // live beat from the previous lap would overwrite that beat.
  assign beats_used = write_beat - free_beat;
  assign row_span = {1'b0, beats_used} + {9'd0, free_beat[0]};
  assign seqs_used = next_seq - free_seq;
  assign room = (row_span <= 10'(ROW_SPAN_LIMIT)) && (seqs_used <= 8'(SEQ_LIMIT));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= room;
    end
  end

  // Open packet, control part
  logic            open_valid;
  logic            open_config;
  logic            open_drop;
  logic [1:0]      open_pending;
  logic [1:0]      open_end_valid;

  // Open packet, data part
  logic [7:0]      open_seq;
  logic [7:0]      open_profile;
  logic [31:0]     open_offsets;
  logic [8:0]      open_start_beat;
  logic [2:0]      open_start_seg;
  logic [10:0]     open_segments;
  logic [1:0][5:0] open_field_seg;
  logic [1:0][1:0] open_field_word;
  logic [1:0][8:0] open_field_base;
  logic [1:0][13:0] open_end;

  // Slice split
  logic       continuing;
  logic [7:0] sop_reach;
  logic [7:0] reach0;
  logic [7:0] eop0;
  logic [7:0] sop1;
  logic [7:0] reach1;
  logic [7:0] eop1;
  logic [1:0] exists;
  logic [1:0] starting;
  logic [1:0] ends;
  logic [1:0][7:0] start_hot;
  logic [1:0][7:0] after;
  logic [1:0][7:0] end_hot;
  logic [1:0][2:0] first;
  logic [1:0][2:0] end_seg;
  logic [1:0][2:0] last;
  logic [1:0][2:0] empty;

  // The split runs on every cycle and i0_valid gates only what it changes,
  // which keeps that wide net off the field extraction path.
  assign continuing = open_valid;

  // A packet ends before the next one starts, so slice 1 is the first start
  // after a continuing packet, else the second start in the beat.
  assign sop_reach = from_first(i0_sop);
  assign reach0 = continuing ? 8'hFF : sop_reach;
  assign eop0 = i0_eop & reach0;
  assign sop1 = continuing ? i0_sop : (i0_sop & {sop_reach[6:0], 1'b0});
  assign reach1 = from_first(sop1);
  assign eop1 = i0_eop & reach1;

  assign exists[0] = continuing | (|i0_sop);
  assign exists[1] = |sop1;
  assign starting[0] = exists[0] & ~continuing;
  assign starting[1] = exists[1];
  assign ends[0] = |eop0;
  assign ends[1] = |eop1;
  assign start_hot[0] = lowest(i0_sop);
  assign start_hot[1] = lowest(sop1);
  assign after[0] = from_first({eop0[6:0], 1'b0});
  assign after[1] = from_first({eop1[6:0], 1'b0});
  assign end_hot[0] = eop0 & ~after[0];
  assign end_hot[1] = eop1 & ~after[1];
  assign first[0] = continuing ? 3'd0 : first_index(i0_sop);
  assign first[1] = first_index(sop1);
  assign end_seg[0] = first_index(eop0);
  assign end_seg[1] = first_index(eop1);

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      last[j] = ends[j] ? end_seg[j] : 3'd7;
      empty[j] = ends[j] ? i0_empty[3 * end_seg[j] +: 3] : 3'd0;
    end
  end

  // Descriptors: the first packet that starts takes the low half
  logic [1:0][63:0] desc;

  assign desc[0] = i0_desc[63:0];
  assign desc[1] = open_valid ? i0_desc[63:0] : i0_desc[127:64];

  // Configuration writes
  logic [1:0]       config_slice;
  logic [1:0]       data_slice;
  logic [1:0][31:0] config_word;
  logic [7:0]       short_segment;
  logic [1:0]       too_short;
  logic [1:0]       write_valid;
  logic [1:0][3:0]  write_index;
  logic [1:0][7:0]  write_entry;
  logic [1:0][3:0]  read_index;
  logic [1:0][7:0]  table_entry;

  // Segments of fewer than 4 bytes
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      short_segment[s] = i0_empty[3 * s +: 3] > 3'd4;
    end
  end

  assign config_slice[0] = continuing ? open_config : desc[0][4];
  assign config_slice[1] = desc[1][4];
  assign data_slice = exists & ~config_slice;

  // The word is picked by segment mask, not by index, because slice 1's
  // profile read waits on slice 0's write.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      config_word[j] = '0;
      for (int s = 0; s < 8; s++) begin
        if (start_hot[j][s]) begin
          config_word[j] = config_word[j] | i0_data[64 * s +: 32];
        end
      end
      too_short[j] = |(start_hot[j] & end_hot[j] & short_segment);
      write_valid[j] = i0_valid & starting[j] & desc[j][4] & ~too_short[j];
      write_index[j] = config_word[j][3:0];
      write_entry[j] = config_word[j][23:16];
      read_index[j] = desc[j][3:0];
    end
  end

  cso_profile_table u_profile_table (
    .clk        (clk),
    .reset      (reset),
    .read_index (read_index),
    .read_entry (table_entry),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_entry(write_entry)
  );

  // Packet attributes per slice
  logic [1:0]       new_packet;
  logic [1:0][7:0]  seq;
  logic [1:0][7:0]  profile;
  logic [1:0][31:0] offsets;
  logic [1:0][8:0]  packet_start_beat;
  logic [1:0][2:0]  packet_start_seg;
  logic [7:0]       over_limit;
  logic [1:0]       drop;
  logic             store;

  assign new_packet = data_slice & starting;

  assign seq[0] = continuing ? open_seq : next_seq;
  assign seq[1] = next_seq + {7'd0, new_packet[0]};
  assign profile[0] = continuing ? open_profile : table_entry[0];
  assign profile[1] = table_entry[1];
  assign offsets[0] = continuing ? open_offsets : desc[0][39:8];
  assign offsets[1] = desc[1][39:8];
  assign packet_start_beat[0] = continuing ? open_start_beat : write_beat;
  assign packet_start_beat[1] = write_beat;
  assign packet_start_seg[0] = continuing ? open_start_seg : first[0];
  assign packet_start_seg[1] = first[1];

  // Oversize. Every segment but the last is full, so the packet is past the
  // limit once its segment count is. Each possible last segment gets its own
  // compare and the slice end picks one.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      over_limit[s] = open_segments >= 11'(MAX_SEGMENTS - s);
    end
  end

  assign drop[0] = continuing & (open_drop | (ends[0] ? |(end_hot[0] & over_limit) : over_limit[7]));
  assign drop[1] = 1'b0;
  assign slice_drop[1] = 1'b0;

  assign store = (data_slice[0] & ~drop[0]) | data_slice[1];

  // IP length fields, per slice and level
  logic [1:0][1:0]       ipv6;
  logic [1:0][1:0][7:0]  l3;
  logic [1:0][1:0][8:0]  ipv4_pos;
  logic [1:0][1:0][8:0]  ipv6_pos;
  logic [1:0][1:0][7:0]  ipv4_hot;
  logic [1:0][1:0][7:0]  ipv6_hot;
  logic [1:0][1:0][5:0]  ipv4_reach;
  logic [1:0][1:0][5:0]  ipv6_reach;
  logic [1:0][1:0][5:0]  start_reach;
  logic [1:0][1:0][1:0]  start_word;
  logic [1:0][1:0][8:0]  start_base;
  logic [1:0][1:0][7:0]  start_seg_hot;
  logic [1:0][1:0][7:0]  field_hot;
  logic [1:0][1:0][1:0]  field_word;
  logic [1:0][1:0][8:0]  field_base;
  logic [1:0][1:0][7:0]  field_fits;
  logic [1:0][1:0][5:0]  field_seg_next;
  logic [1:0][1:0]       pending_next;
  logic [1:0][1:0]       field_found;
  logic [1:0][1:0]       held;
  logic [1:0][1:0]       end_valid;
  logic [1:0][1:0][13:0] ip_end;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int l = 0; l < 2; l++) begin
        // A starting packet's field. Both header kinds are placed before the
        // profile read settles, and it then picks one.
        ipv6[j][l] = (l == 0) ? table_entry[j][PROFILE_OUTER_IPV6] : table_entry[j][PROFILE_INNER_IPV6];
        l3[j][l] = (l == 0) ? desc[j][15:8] : desc[j][31:24];
        ipv4_pos[j][l] = {1'b0, l3[j][l]} + 9'd2;
        ipv6_pos[j][l] = {1'b0, l3[j][l]} + 9'd4;
        ipv4_hot[j][l] = (ipv4_pos[j][l][8:6] == 3'd0) ? (8'd1 << ipv4_pos[j][l][5:3]) : 8'd0;
        ipv6_hot[j][l] = (ipv6_pos[j][l][8:6] == 3'd0) ? (8'd1 << ipv6_pos[j][l][5:3]) : 8'd0;
        if (ipv6[j][l]) begin
          start_seg_hot[j][l] = offset_hot(start_hot[j], ipv6_hot[j][l]);
        end else begin
          start_seg_hot[j][l] = offset_hot(start_hot[j], ipv4_hot[j][l]);
        end
        ipv4_reach[j][l] = {3'd0, first[j]} + ipv4_pos[j][l][8:3];
        ipv6_reach[j][l] = {3'd0, first[j]} + ipv6_pos[j][l][8:3];
        start_reach[j][l] = ipv6[j][l] ? ipv6_reach[j][l] : ipv4_reach[j][l];
        start_word[j][l] = ipv6[j][l] ? ipv6_pos[j][l][2:1] : ipv4_pos[j][l][2:1];
        start_base[j][l] = {1'b0, l3[j][l]} + (ipv6[j][l] ? 9'd40 : 9'd0);

        // Open packet's field, counted down by beats
        if (j == 0 && continuing) begin
          field_hot[j][l] = (open_pending[l] && open_field_seg[l][5:3] == 3'd0) ? (8'd1 << open_field_seg[l][2:0]) : 8'd0;
          field_word[j][l] = open_field_word[l];
          field_base[j][l] = open_field_base[l];
          field_seg_next[j][l] = open_field_seg[l] - 6'd8;
          pending_next[j][l] = open_pending[l] && open_field_seg[l][5:3] != 3'd0;
          held[j][l] = open_end_valid[l];
        end else begin
          field_hot[j][l] = start_seg_hot[j][l];
          field_word[j][l] = start_word[j][l];
          field_base[j][l] = start_base[j][l];
          field_seg_next[j][l] = start_reach[j][l] - 6'd8;
          pending_next[j][l] = ~|start_seg_hot[j][l];
          held[j][l] = 1'b0;
        end

        // Both bytes inside the packet
        for (int s = 0; s < 8; s++) begin
          field_fits[j][l][s] = ({1'b0, field_word[j][l], 1'b0} + {1'b0, i0_empty[3 * s +: 3]}) <= 4'd6;
        end
        field_found[j][l] = |(field_hot[j][l] & ~after[j] & (~end_hot[j] | field_fits[j][l]));

        end_valid[j][l] = held[j][l] | field_found[j][l];
        if (held[j][l]) begin
          ip_end[j][l] = open_end[l];
        end else begin
          ip_end[j][l] = ip_end_of(pick_word(i0_data, field_hot[j][l], field_word[j][l]), field_base[j][l]);
        end
      end
    end
  end

  // I1 control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= '0;
      slice_sop <= '0;
      slice_eop <= '0;
      slice_drop[0] <= 1'b0;
      slice_ip_end_valid <= '0;
      store_valid <= 1'b0;
      start_valid <= '0;
    end else begin
      slice_valid <= data_slice & {2{i0_valid}};
      slice_sop <= new_packet & {2{i0_valid}};
      slice_eop <= data_slice & ends & {2{i0_valid}};
      slice_drop[0] <= data_slice[0] & drop[0] & i0_valid;
      slice_ip_end_valid[0] <= end_valid[0] & {2{data_slice[0] & i0_valid}};
      slice_ip_end_valid[1] <= end_valid[1] & {2{data_slice[1] & i0_valid}};
      store_valid <= store & i0_valid;
      start_valid <= {&new_packet, |new_packet} & {2{i0_valid}};
    end
  end

  // I1 data registers, loaded with each beat
  logic i1_clk;

  cso_clock_gate u_i1_gate (
    .clk        (clk),
    .enable     (i0_valid),
    .test_enable(scan_en),
    .gated_clk  (i1_clk)
  );

  logic [8:0]  beat_address;
  logic [10:0] slice0_segments;

  // Start pushes are packed, so lane 0 holds the older start
  always_ff @(posedge i1_clk) begin
    beat_data <= i0_data;
    beat_address <= write_beat;
    start_seq[0] <= next_seq;
    start_seq[1] <= next_seq + 8'd1;
    start_seg[0] <= new_packet[0] ? first[0] : first[1];
    start_shared[0] <= ~new_packet[0] & data_slice[0] & ~drop[0];
    start_shared[1] <= data_slice[0];
    slice_first <= first;
    slice_last <= last;
    slice_empty <= empty;
    slice0_segments <= continuing ? open_segments : 11'd0;
    slice_seq <= seq;
    slice_profile <= profile;
    slice_offsets <= offsets;
    slice_start_beat[0] <= packet_start_beat[0];
    slice_start_seg[0] <= packet_start_seg[0];
    slice_ip_end <= ip_end;
  end

  // One register, several ports
  assign store_beat = beat_address;
  assign start_beat[0] = beat_address;
  assign start_beat[1] = beat_address;
  assign start_seg[1] = slice_first[1];
  assign slice_base[0] = {slice0_segments, 3'd0};
  assign slice_base[1] = 14'd0;
  assign slice_start_beat[1] = beat_address;
  assign slice_start_seg[1] = slice_first[1];

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_beat <= '0;
      next_seq <= '0;
    end else if (i0_valid) begin
      write_beat <= write_beat + {8'd0, store};
      next_seq <= next_seq + {7'd0, new_packet[0]} + {7'd0, new_packet[1]};
    end
  end

  // Open packet after this beat: slice 1's if it goes on, else slice 0's
  logic keep;
  logic source;

  assign source = exists[1];
  assign keep = exists[source] & ~ends[source];

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
      open_config <= 1'b0;
      open_drop <= 1'b0;
      open_pending <= '0;
      open_end_valid <= '0;
    end else if (i0_valid) begin
      open_valid <= keep;
      open_config <= config_slice[source];
      open_drop <= drop[source];
      open_pending <= pending_next[source];
      open_end_valid <= end_valid[source];
    end
  end

  // The segment count stops once the packet is dropped, so it can't wrap
  always_ff @(posedge i1_clk) begin
    open_seq <= seq[source];
    open_profile <= profile[source];
    open_offsets <= offsets[source];
    open_start_beat <= packet_start_beat[source];
    open_start_seg <= packet_start_seg[source];
    if (starting[source]) begin
      open_segments <= 11'd8 - {8'd0, first[source]};
    end else if (!open_drop) begin
      open_segments <= open_segments + 11'd8;
    end
    open_field_seg <= field_seg_next[source];
    open_field_word <= field_word[source];
    open_field_base <= field_base[source];
    open_end <= ip_end[source];
  end

endmodule
