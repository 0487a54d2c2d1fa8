// Checks inside the RTL, bound to its modules by type. The sign-off bench
// may not reach inside the design, so only our own RTL runs compile them.

// Lane 1 finishes only a packet that started in the same beat at segment 1
// or later, so a CRC that it writes is moved back by at most three groups
// of 8 bytes in S4
module cso_crc_back_check (
  input logic         clk,
  input logic         reset,
  input logic [5:0]   lane_groups,
  input logic [1:0]   done_valid,
  input logic [255:0] done_record
);

  logic [2:0] groups_s4;
  logic [2:0] groups_s5;
  logic       crc_written;

  always_ff @(posedge clk) begin
    groups_s4 <= lane_groups[5:3];
    groups_s5 <= groups_s4;
  end

  // Outer or inner field kind 2, the CRC
  assign crc_written = (done_record[128 + 53 +: 2] == 2'd2) || (done_record[128 + 79 +: 2] == 2'd2);

  always_ff @(posedge clk)
    if (!reset && done_valid[1] && crc_written)
      assert (groups_s5 <= 3'd3)
      else $error("BENCH FAIL lane 1 moved a CRC back by %0d groups of 8 bytes", groups_s5);

endmodule

// A packet whose outer level is used and whose outer L3 offset is odd is bad
module cso_odd_offset_check (
  input logic       clk,
  input logic       reset,
  input logic       lane_valid,
  input logic       outer_used,
  input logic [7:0] outer_l3,
  input logic       bad
);

  always_ff @(posedge clk)
    if (!reset && lane_valid && outer_used && outer_l3[0])
      assert (bad)
      else $error("BENCH FAIL a packet with outer L3 offset %0d was not found bad", outer_l3);

endmodule

// A store bank with records waiting in its register files always has one
// in its queue or on its way from the register files
module cso_fetch_check (
  input logic        clk,
  input logic        reset,
  input logic [15:0] available,
  input logic [1:0]  queue_head,
  input logic [1:0]  in_flight
);

  always_ff @(posedge clk)
    if (!reset)
      for (int b = 0; b < 2; b++)
        assert (available[8*b +: 8] == 8'd0 || queue_head[b] || in_flight[b])
        else $error("BENCH FAIL store bank %0d has %0d records waiting, none queued and none fetched", b,
                    available[8*b +: 8]);

endmodule

// Every field that a beat loads into insertion lies in a segment of its own
// packet
module cso_field_owner_check (
  input logic        clk,
  input logic        reset,
  input logic        load,
  input logic [15:0] load_own,
  input logic [7:0]  load_hit,
  input logic [39:0] load_lane
);

  logic [2:0] segment;

  always_ff @(posedge clk)
    if (!reset && load)
      for (int i = 0; i < 2; i++)
        for (int f = 0; f < 4; f++)
          if (load_hit[4*i + f]) begin
            segment = load_lane[5*(4*i + f) + 2 +: 3];
            assert (load_own[8*i + segment])
            else $error("BENCH FAIL field %0d of packet %0d in the beat lands in segment %0d, outside its packet", f,
                        i, segment);
          end

endmodule

bind cso_checksum cso_crc_back_check u_crc_back_check (
  .clk        (clk),
  .reset      (reset),
  .lane_groups(lane_groups),
  .done_valid (done_valid),
  .done_record(done_record)
);

bind cso_finalize cso_odd_offset_check u_odd_offset_check (
  .clk       (clk),
  .reset     (reset),
  .lane_valid(lane_valid),
  .outer_used(outer_used),
  .outer_l3  (outer_l3),
  .bad       (bad)
);

bind cso_desc_store cso_fetch_check u_fetch_check (
  .clk       (clk),
  .reset     (reset),
  .available ({gen_bank[1].available, gen_bank[0].available}),
  .queue_head({gen_bank[1].entry_valid[0], gen_bank[0].entry_valid[0]}),
  .in_flight ({gen_bank[1].in_flight, gen_bank[0].in_flight})
);

bind cso_insert cso_field_owner_check u_field_owner_check (
  .clk      (clk),
  .reset    (reset),
  .load     (load),
  .load_own (load_own),
  .load_hit (load_hit),
  .load_lane(load_lane)
);
