// Descriptor and result store, with the start queue. Every record from the
// checksum path is written into its bank, and each bank also keeps a
// two-entry queue of its next records for the read side, filled straight
// from the checksum path when the bank has caught up and from the register
// files when it lags. The start queue holds the first beat of each packet
// whose record has not yet arrived. By sequence number it also gives the
// starts of the three packets after the head, and which packets from the
// head on the ingress has cut as oversize, long before their records come.
module cso_desc_store
  import cso_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic [1:0]          start_valid,
  input  logic [1:0][7:0]     start_seq,
  input  logic [1:0][8:0]     start_beat,

  input  logic [1:0]          done_valid,
  input  logic [1:0][7:0]     done_seq,
  input  logic [1:0][127:0]   done_record,

  input  logic [1:0]          record_release,
  output logic [1:0]          record_valid,
  output logic [1:0][120:0]   record,
  output logic [1:0]          record_absent,

  output logic [7:0]          start_count,
  output logic                queue_valid,
  output logic [8:0]          queue_beat,

  input  logic [1:0]          start_shared,
  input  logic                drop_mark,
  input  logic [7:0]          drop_seq,
  input  logic [7:0]          head_seq,
  output logic [2:0]          after_valid,
  output logic [2:0][8:0]     after_beat,
  output logic [1:0]          after_shared,
  output logic [2:0]          marked
);

  // Start queue, indexed by sequence number. A start is shared when its
  // beat also holds the end of a packet that is sent.
  logic [31:0][8:0] start_queue;
  logic [31:0]      start_shares;
  logic [7:0]       done_count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (start_valid[k]) begin
        start_queue[start_seq[k][4:0]] <= start_beat[k];
        start_shares[start_seq[k][4:0]] <= start_shared[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_count <= '0;
      done_count <= '0;
    end else begin
      start_count <= start_count + 8'(start_valid[0]) + 8'(start_valid[1]);
      done_count <= done_count + 8'(done_valid[0]) + 8'(done_valid[1]);
    end
  end

  // The read side asks for the start of a packet whose record has not
  // arrived, so we skip a record that arrives in this cycle.
  logic       arriving;
  logic [7:0] done_next;

  assign arriving = done_valid[0] | done_valid[1];
  assign done_next = done_count + 8'd1;
  assign queue_valid = arriving ? (start_count != done_next) : (start_count != done_count);
  assign queue_beat = arriving ? start_queue[done_next[4:0]] : start_queue[done_count[4:0]];

  // Packets cut by the ingress, marked from the first beat it drops
  logic [31:0] dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (start_valid[k]) begin
          dropped[start_seq[k][4:0]] <= 1'b0;
        end
      end
      if (drop_mark) begin
        dropped[drop_seq[4:0]] <= 1'b1;
      end
    end
  end

  // Packets after the head. An entry is good while its packet has started
  // and no later packet has taken its place.
  for (genvar k = 0; k < 3; k++) begin : gen_after
    logic [7:0] after_seq;
    logic [7:0] started;

    assign after_seq = head_seq + 8'(k + 1);
    assign started = start_count - after_seq;
    assign after_valid[k] = (started != 8'd0) & (started <= 8'd32);
    assign after_beat[k] = start_queue[after_seq[4:0]];
    assign marked[k] = dropped[5'(head_seq[4:0] + 5'(k))];

    if (k < 2) begin : gen_shared
      assign after_shared[k] = start_shares[after_seq[4:0]];
    end
  end

  // Two banks by sequence parity
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic         lane0_here;
    logic         arrive;
    logic [127:0] arrive_record;
    logic [6:0]   arrive_address;
    logic [127:0] read_record;

    assign lane0_here = done_valid[0] & (done_seq[0][0] == 1'(b));
    assign arrive = lane0_here | (done_valid[1] & (done_seq[1][0] == 1'(b)));
    assign arrive_record = lane0_here ? done_record[0] : done_record[1];
    assign arrive_address = lane0_here ? done_seq[0][7:1] : done_seq[1][7:1];

    // Register files, low half in the first macro of the bank
    logic [6:0] fetch;
    logic [7:0] available;
    logic       fetch_read;

    assign fetch_read = available != 8'd0;

    for (genvar h = 0; h < 2; h++) begin : gen_half
      cso_rf_128x64 u_rf (
        .clk          (clk),
        .read_enable  (fetch_read),
        .read_address (fetch),
        .read_data    (read_record[64*h +: 64]),
        .write_enable (arrive),
        .write_address(arrive_address),
        .write_data   (arrive_record[64*h +: 64])
      );
    end

    // Record queue
    logic [1:0]          entry_valid;
    logic [1:0][120:0]   entry;
    logic [1:0][120:0]   entry_next;
    logic [1:0]          entry_load;
    logic                in_flight;
    logic                direct;
    logic                consume_entry;
    logic                consume_direct;
    logic [1:0]          kept;
    logic [2:0]          after_fetch;
    logic                take_direct;
    logic                store_direct;
    logic                issue;
    logic [2:0]          filled;

    // A record that arrives while the bank has nothing waiting is the
    // bank's next one, so the read side may use it in the same cycle.
    assign direct = (available == 8'd0) & arrive;
    assign record_valid[b] = entry_valid[0] | (direct & ~in_flight);
    assign record[b] = entry_valid[0] ? entry[0] : arrive_record[120:0];
    assign record_absent[b] = ~entry_valid[0] & ~in_flight & (available == 8'd0) & ~arrive;

    assign consume_entry = record_release[b] & entry_valid[0];
    assign consume_direct = record_release[b] & ~entry_valid[0];

    // Entries left after the release, then the landing read
    assign kept = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(consume_entry);
    assign after_fetch = 3'(kept) + 3'(in_flight);
    assign take_direct = direct & ((after_fetch < 3'd2) | consume_direct);
    assign store_direct = take_direct & ~consume_direct;
    assign issue = fetch_read & (after_fetch < 3'd2);
    assign filled = after_fetch + 3'(store_direct);

    always_comb begin
      entry_next[0] = arrive_record[120:0];
      entry_next[1] = arrive_record[120:0];
      if (kept == 2'd2) begin
        entry_next[0] = entry[0];
        entry_next[1] = entry[1];
      end else if (kept == 2'd1) begin
        entry_next[0] = consume_entry ? entry[1] : entry[0];
        if (in_flight) begin
          entry_next[1] = read_record[120:0];
        end
      end else if (in_flight) begin
        entry_next[0] = read_record[120:0];
      end
    end

    assign entry_load[0] = ~entry_valid[0] | consume_entry;
    assign entry_load[1] = ~entry_valid[1] | consume_entry;

    for (genvar e = 0; e < 2; e++) begin : gen_entry
      logic entry_clk;

      cso_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_load[e]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      logic [120:0] value;

      always_ff @(posedge entry_clk) begin
        value <= entry_next[e];
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid <= 2'b00;
        in_flight <= 1'b0;
        fetch <= '0;
        available <= '0;
      end else begin
        entry_valid[0] <= filled != 3'd0;
        entry_valid[1] <= filled[2] | filled[1];
        in_flight <= issue;
        if (issue | take_direct) begin
          fetch <= fetch + 7'd1;
        end
        available <= available + 8'(arrive) - 8'(issue | take_direct);
      end
    end
  end

endmodule
