// Read side of the packet buffer: read scheduling, read staging and the
// choice of each Tx out beat. Every read cycle reads one row, two beats
// ahead while beats go out, else the row of the next beat needed, and a
// staged beat is used only if it was written before the read that staged
// it. Packets leave in sequence order, two in a beat when the second one's
// record is ready, and dropped packets are skipped. Reads look past a
// packet that is, or may turn out, dropped, so a skip costs no read.
module cso_buffer_read
  import cso_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   write_slot,
  input  logic [9:0]             written,

  output logic                   read_enable,
  output logic [7:0]             read_row,
  input  logic [7:0][127:0]      read_data,

  input  logic [1:0]             record_valid,
  input  logic [1:0][120:0]      record,
  input  logic [1:0]             record_absent,
  output logic [1:0]             record_release,
  input  logic [7:0]             start_count,
  input  logic                   queue_valid,
  input  logic [8:0]             queue_beat,
  input  logic [2:0]             after_valid,
  input  logic [2:0][8:0]        after_beat,
  input  logic [1:0]             after_shared,
  input  logic [2:0]             marked,

  input  logic                   beat_ready,
  output logic                   beat_load,
  output logic                   beat_data_load,
  output logic [511:0]           beat_data,
  output logic [1:0][7:0]        beat_own,
  output logic [7:0]             beat_sop,
  output logic [7:0]             beat_eop,
  output logic [23:0]            beat_empty,
  output logic [1:0][3:0]        field_hit,
  output logic [1:0][3:0][4:0]   field_lane,
  output logic [1:0][3:0][15:0]  field_value,

  output logic [8:0]             free_beat,
  output logic [7:0]             free_seq,
  output logic [15:0]            bad_count,
  output logic [15:0]            drop_count
);

  // Head packet and the next beat to send
  logic [7:0] head_seq;
  logic [7:0] head_count;
  logic [9:0] pointer;
  logic       pointer_known;
  logic       preloaded;

  // Read staging
  logic              read_issued;
  logic [8:0]        read_row_issued;
  logic [8:0]        stage_row;
  logic [1:0]        stage_fresh;
  logic [1:0]        fresh;
  logic [7:0][127:0] stage_data;
  logic              expect_emit;
  logic [8:0]        read_row_next;

  for (genvar m = 0; m < 8; m++) begin : gen_stage
    logic stage_clk;

    cso_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_issued),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    logic [127:0] row;

    always_ff @(posedge stage_clk) begin
      row <= read_data[m];
    end

    assign stage_data[m] = row;

    assign beat_data[64*m +: 64] = pointer[0] ? stage_data[m][127:64] : stage_data[m][63:0];
  end

  // A half is fresh when the write pointer had passed it at the read
  for (genvar h = 0; h < 2; h++) begin : gen_fresh
    logic [9:0] distance;

    assign distance = written - {read_row_issued, 1'(h)};
    assign fresh[h] = (distance != 10'd0) & ~distance[9];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      stage_fresh <= 2'b00;
    end else begin
      read_issued <= read_enable;
      if (read_issued) begin
        stage_fresh <= fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_row_issued <= read_row_next;
    end
    if (read_issued) begin
      stage_row <= read_row_issued;
    end
  end

  // Records of the head packet (first) and the one after it (second)
  logic [1:0]             packet_valid;
  logic [1:0]             packet_absent;
  logic [1:0][8:0]        packet_start;
  logic [1:0][2:0]        packet_seg;
  logic [1:0][1:0]        packet_status;
  logic [1:0][7:0]        packet_last;
  logic [1:0][2:0]        packet_last_seg;
  logic [1:0][2:0]        packet_empty;
  logic [1:0][7:0]        packet_count;
  logic [1:0][3:0]        packet_hit;

  assign packet_count[0] = head_count;
  assign packet_count[1] = 8'd0;

  for (genvar i = 0; i < 2; i++) begin : gen_packet
    logic [120:0]    entry;
    logic [13:0]     bytes;
    logic [13:0]     end_byte;
    logic [1:0]      outer_kind;
    logic [1:0]      inner_kind;
    logic            outer_crc;
    logic [3:0]      enable;
    logic [3:0][8:0] word;
    logic [3:0][8:0] position;

    assign packet_valid[i] = record_valid[head_seq[0] ^ 1'(i)];
    assign packet_absent[i] = record_absent[head_seq[0] ^ 1'(i)];
    assign entry = record[head_seq[0] ^ 1'(i)];

    assign packet_start[i] = entry[REC_START_BEAT +: 9];
    assign packet_seg[i] = entry[REC_START_SEG +: 3];
    assign bytes = entry[REC_BYTES +: 14];
    assign packet_status[i] = entry[REC_STATUS +: 2];

    // Last byte, counted from byte 0 of the first beat
    assign end_byte = bytes + {8'd0, packet_seg[i], 3'd0} - 14'd1;
    assign packet_last[i] = end_byte[13:6];
    assign packet_last_seg[i] = end_byte[5:3];
    assign packet_empty[i] = ~end_byte[2:0];

    // Fields: outer IPv4, outer L4, inner L4, second CRC word
    assign outer_kind = entry[REC_OUTER_KIND +: 2];
    assign inner_kind = entry[REC_INNER_KIND +: 2];
    assign outer_crc = outer_kind == FIELD_CRC;

    assign enable[0] = entry[REC_IP_ENABLE];
    assign enable[1] = (outer_kind == FIELD_WORD) | outer_crc;
    assign enable[2] = (inner_kind == FIELD_WORD) | (inner_kind == FIELD_CRC);
    assign enable[3] = outer_crc | (inner_kind == FIELD_CRC);

    assign word[0] = {1'b0, entry[REC_IP_WORD +: 8]};
    assign word[1] = {1'b0, entry[REC_OUTER_WORD +: 8]};
    assign word[2] = {1'b0, entry[REC_INNER_WORD +: 8]};
    assign word[3] = (outer_crc ? word[1] : word[2]) + 9'd1;

    assign field_value[i][0] = entry[REC_IP_VALUE +: 16];
    assign field_value[i][1] = entry[REC_OUTER_VALUE +: 16];
    assign field_value[i][2] = entry[REC_INNER_VALUE +: 16];
    assign field_value[i][3] = entry[REC_CRC_HIGH +: 16];

    // Word position from byte 0 of the packet's first beat
    for (genvar f = 0; f < 4; f++) begin : gen_field
      assign position[f] = word[f] + {4'd0, packet_seg[i], 2'd0};
      assign packet_hit[i][f] = enable[f] & (packet_status[i] == STATUS_WRITE)
                              & (packet_count[i] == {4'd0, position[f][8:5]});
      assign field_lane[i][f] = position[f][4:0];
    end
  end

  // Beat choice
  logic first_drop;
  logic first_last;
  logic second_same;
  logic second_known;
  logic second_join;
  logic second_last;
  logic stage_hit;
  logic skip;
  logic emit;
  logic resolve;
  logic next_start_known;
  logic [8:0] next_start;
  logic [8:0] next_step;
  logic [9:0] target;

  assign first_drop = packet_valid[0] & (packet_status[0] == STATUS_DROP);
  assign first_last = head_count == packet_last[0];

  // When the second packet's record has not arrived, its start is the
  // head of the start queue, or the next stored beat if it has not started
  assign second_same = packet_valid[1] ? (packet_start[1] == pointer[8:0])
                                       : (queue_valid & (queue_beat == pointer[8:0]));
  assign second_known = packet_valid[1] | packet_absent[1];
  assign second_join = packet_valid[1] & (packet_start[1] == pointer[8:0])
                     & (packet_status[1] != STATUS_DROP);
  assign second_last = packet_last[1] == 8'd0;

  // While the head waits for its record, its first beat is preloaded into
  // R2's data register, so read staging can move on to the next row.
  assign stage_hit = (stage_row == pointer[9:1]) & stage_fresh[pointer[0]];
  assign beat_data_load = pointer_known & ~preloaded & stage_hit & beat_ready;
  assign skip = first_drop;
  assign emit = packet_valid[0] & ~first_drop & pointer_known & (preloaded | stage_hit) & beat_ready
              & (~first_last | second_known);

  // A skip goes straight to the next packet's start when it is known. After
  // a reset, or a skip that could not, the head's first beat is found again.
  assign resolve = ~pointer_known & ~first_drop & (packet_valid[0] | (packet_absent[0] & queue_valid));
  assign next_start_known = packet_valid[1] | (packet_absent[1] & queue_valid);
  assign next_start = skip ? (packet_valid[1] ? packet_start[1] : queue_beat)
                           : (packet_valid[0] ? packet_start[0] : queue_beat);
  assign next_step = next_start - pointer[8:0];
  assign target = pointer + {1'b0, next_step};

  assign beat_load = emit;

  // Segments, marks and fields of the beat
  logic [2:0] first_from;
  logic [2:0] first_to;

  assign first_from = (head_count == 8'd0) ? packet_seg[0] : 3'd0;
  assign first_to = first_last ? packet_last_seg[0] : 3'd7;

  for (genvar s = 0; s < 8; s++) begin : gen_segment
    logic first_end;
    logic second_end;

    assign first_end = first_last & (packet_last_seg[0] == 3'(s));
    assign second_end = second_join & second_last & (packet_last_seg[1] == 3'(s));

    assign beat_own[0][s] = (3'(s) >= first_from) & (3'(s) <= first_to);
    assign beat_own[1][s] = second_join & (3'(s) >= packet_seg[1])
                          & (~second_last | (3'(s) <= packet_last_seg[1]));
    assign beat_sop[s] = ((head_count == 8'd0) & (packet_seg[0] == 3'(s)))
                       | (second_join & (packet_seg[1] == 3'(s)));
    assign beat_eop[s] = first_end | second_end;
    assign beat_empty[3*s +: 3] = first_end ? packet_empty[0] : (second_end ? packet_empty[1] : 3'd0);
  end

  assign field_hit[0] = packet_hit[0];
  assign field_hit[1] = packet_hit[1] & {4{second_join}};

  // Releases and counts
  logic release_first;
  logic release_second;

  assign release_first = skip | (emit & first_last);
  assign release_second = emit & first_last & second_join & second_last;
  assign record_release[0] = head_seq[0] ? release_second : release_first;
  assign record_release[1] = head_seq[0] ? release_first : release_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_seq <= '0;
      head_count <= '0;
      pointer <= '0;
      pointer_known <= 1'b0;
      preloaded <= 1'b0;
    end else begin
      if (skip) begin
        head_seq <= head_seq + 8'd1;
        head_count <= '0;
        preloaded <= 1'b0;
        pointer_known <= next_start_known;
        if (next_start_known) begin
          pointer <= target;
        end
      end else if (resolve) begin
        pointer <= target;
        pointer_known <= 1'b1;
        preloaded <= 1'b0;
      end else if (emit) begin
        if (~first_last) begin
          head_count <= head_count + 8'd1;
          pointer <= pointer + 10'd1;
        end else if (~second_same) begin
          head_seq <= head_seq + 8'd1;
          head_count <= '0;
          pointer <= pointer + 10'd1;
        end else if (~second_join) begin
          head_seq <= head_seq + 8'd1;
          head_count <= '0;
        end else if (~second_last) begin
          head_seq <= head_seq + 8'd1;
          head_count <= 8'd1;
          pointer <= pointer + 10'd1;
        end else begin
          head_seq <= head_seq + 8'd2;
          head_count <= '0;
          pointer <= pointer + 10'd1;
        end
        preloaded <= first_last & second_same & ~second_join;
      end else if (beat_data_load) begin
        preloaded <= 1'b1;
      end
    end
  end

  // Counts trail the releases by a cycle, which keeps the adders off the
  // beat choice
  logic [1:0] bad_add;
  logic       drop_add;
  logic       first_bad;
  logic       second_bad;

  assign first_bad = emit & first_last & (packet_status[0] == STATUS_BAD);
  assign second_bad = release_second & (packet_status[1] == STATUS_BAD);

  always_ff @(posedge clk) begin
    if (reset) begin
      bad_add <= '0;
      drop_add <= 1'b0;
      bad_count <= '0;
      drop_count <= '0;
    end else begin
      bad_add <= 2'(first_bad) + 2'(second_bad);
      drop_add <= skip;
      bad_count <= bad_count + 16'(bad_add);
      drop_count <= drop_count + 16'(drop_add);
    end
  end

  assign free_beat = pointer[8:0];
  assign free_seq = head_seq;

  // Read scheduling. While beats go out we read the row two beats ahead,
  // which R2 reaches just as it lands, or one beat ahead when the beat is
  // sent again for a split. A skip reads the next packet's first row, or
  // the row after it when that one is staged already. Otherwise we read
  // the row of the next beat needed again, which also picks up a half
  // written since.
  logic       repeat_beat;
  logic [9:0] needed;
  logic [8:0] ahead_step;
  logic [8:0] ahead_offset;
  logic [9:0] ahead;
  logic [8:0] landing_row;
  logic [1:0] landing_fresh;
  logic       landing_hit;
  logic [9:0] skip_beat;

  assign repeat_beat = first_last & second_same & ~second_join;
  assign needed = pointer + 10'(preloaded | beat_data_load);
  assign ahead_step = repeat_beat ? 9'd1 : 9'd2;
  assign ahead = pointer + {1'b0, ahead_offset};
  assign expect_emit = pointer_known & packet_valid[0] & ~first_drop & beat_ready & (preloaded | stage_hit);

  // Row that staging holds in the next cycle
  assign landing_row = read_issued ? read_row_issued : stage_row;
  assign landing_fresh = read_issued ? fresh : stage_fresh;
  assign landing_hit = (landing_row == target[9:1]) & landing_fresh[target[0]];
  assign skip_beat = target + 10'(landing_hit);

  // The beat ahead steps over a dropped packet, the second or the third.
  // The skip takes the cycle in which the drop's beats would have gone, so
  // we read the first row of the packet after it, which is then staged by
  // the time the skip lands on it. The beat before the drop must be staged
  // already. The drop's first beat is still sent when it holds the end of
  // the packet before. All offsets count from the pointer.
  logic       drop_second;
  logic       drop_third;
  logic [8:0] drop_start;
  logic       drop_shared;
  logic [8:0] drop_offset;
  logic [8:0] resume_offset;
  logic [9:0] next_beat;
  logic       next_staged;
  logic       step_over;

  assign drop_second = marked[1] & after_valid[0] & after_valid[1];
  assign drop_third = ~marked[1] & marked[2] & after_valid[1] & after_valid[2];
  assign drop_start = drop_second ? after_beat[0] : after_beat[1];
  assign drop_shared = drop_second ? after_shared[0] : after_shared[1];
  assign drop_offset = drop_start - pointer[8:0] + 9'(drop_shared);
  assign resume_offset = (drop_second ? after_beat[1] : after_beat[2]) - pointer[8:0];
  assign next_beat = pointer + 10'd1;
  assign next_staged = (landing_row == next_beat[9:1]) & landing_fresh[next_beat[0]];
  assign step_over = (drop_second | drop_third) & (drop_offset != 9'd0) & (drop_offset <= ahead_step)
                   & ((drop_offset == 9'd1) | next_staged);
  assign ahead_offset = step_over ? resume_offset : ahead_step;

  // While a head that the ingress has cut waits for its record with its
  // first beat in R2, we read the next packet's first row, so the skip
  // lands on a staged row.
  logic       second_start_known;
  logic [8:0] second_start;
  logic       look_second;
  logic [9:0] second_target;

  assign second_start_known = packet_valid[1] | after_valid[0];
  assign second_start = packet_valid[1] ? packet_start[1] : after_beat[0];
  assign look_second = pointer_known & preloaded & ~packet_valid[0] & marked[0] & second_start_known;
  assign second_target = pointer + {1'b0, second_start - pointer[8:0]};

  always_comb begin
    if (skip & next_start_known) begin
      read_row_next = skip_beat[9:1];
    end else if (expect_emit) begin
      read_row_next = ahead[9:1];
    end else if (look_second) begin
      read_row_next = second_target[9:1];
    end else begin
      read_row_next = needed[9:1];
    end
  end

  assign read_enable = ~write_slot & (pointer_known | (skip & next_start_known)) & (head_seq != start_count);
  assign read_row = read_row_next[7:0];

endmodule
