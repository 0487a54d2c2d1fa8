// Packet buffer, descriptor and result store, insertion and Tx out. The
// eight buffer macros form one row of two beats, written on one cycle and
// read on the next.
module cso_backend
  import cso_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                store_valid,
  input  logic [8:0]          store_beat,
  input  logic [511:0]        store_data,
  input  logic [1:0]          start_valid,
  input  logic [1:0][7:0]     start_seq,
  input  logic [1:0][8:0]     start_beat,
  input  logic [1:0][2:0]     start_seg,
  input  logic [1:0]          start_shared,
  input  logic                drop_mark,
  input  logic [7:0]          drop_seq,
  input  logic [1:0]          done_valid,
  input  logic [1:0][7:0]     done_seq,
  input  logic [1:0][127:0]   done_record,

  output logic [8:0]          free_beat,
  output logic [7:0]          free_seq,

  input  logic                out_ready,
  output logic                out_valid_q,
  output logic [511:0]        out_data,
  output logic [7:0]          out_sop,
  output logic [7:0]          out_eop,
  output logic [23:0]         out_empty,
  output logic [15:0]         bad_count,
  output logic [15:0]         drop_count
);

  // Write and read cycles alternate from reset
  logic write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // Write staging
  logic              write_enable;
  logic [7:0]        write_row;
  logic [7:0][127:0] write_data;
  logic [9:0]        written;

  cso_buffer_write u_buffer_write (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_slot  (write_slot),
    .store_valid (store_valid),
    .store_beat  (store_beat),
    .store_data  (store_data),
    .write_enable(write_enable),
    .write_row   (write_row),
    .write_data  (write_data),
    .written     (written)
  );

  // Buffer macros, one per segment column
  logic              read_enable;
  logic [7:0]        read_row;
  logic [7:0][127:0] read_data;

  for (genvar m = 0; m < 8; m++) begin : gen_column
    cso_sram_256x128 u_sram (
      .clk       (clk),
      .enable    (write_enable | read_enable),
      .write     (write_enable),
      .address   (write_slot ? write_row : read_row),
      .write_data(write_data[m]),
      .read_data (read_data[m])
    );
  end

  // Store and start queue
  logic [1:0]        record_valid;
  logic [1:0][120:0] record;
  logic [1:0]        record_absent;
  logic [1:0]        record_release;
  logic [7:0]        start_count;
  logic              queue_valid;
  logic [8:0]        queue_beat;
  logic [2:0]        after_valid;
  logic [2:0][8:0]   after_beat;
  logic [1:0]        after_shared;
  logic [2:0]        marked;

  cso_desc_store u_desc_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_seq     (start_seq),
    .start_beat    (start_beat),
    .done_valid    (done_valid),
    .done_seq      (done_seq),
    .done_record   (done_record),
    .record_release(record_release),
    .record_valid  (record_valid),
    .record        (record),
    .record_absent (record_absent),
    .start_count   (start_count),
    .queue_valid   (queue_valid),
    .queue_beat    (queue_beat),
    .start_shared  (start_shared),
    .drop_mark     (drop_mark),
    .drop_seq      (drop_seq),
    .head_seq      (free_seq),
    .after_valid   (after_valid),
    .after_beat    (after_beat),
    .after_shared  (after_shared),
    .marked        (marked)
  );

  // Read scheduling and beat choice
  logic                  beat_ready;
  logic                  beat_load;
  logic                  beat_data_load;
  logic [511:0]          beat_data;
  logic [1:0][7:0]       beat_own;
  logic [7:0]            beat_sop;
  logic [7:0]            beat_eop;
  logic [23:0]           beat_empty;
  logic [1:0][3:0]       field_hit;
  logic [1:0][3:0][4:0]  field_lane;
  logic [1:0][3:0][15:0] field_value;

  cso_buffer_read u_buffer_read (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_slot    (write_slot),
    .written       (written),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_data     (read_data),
    .record_valid  (record_valid),
    .record        (record),
    .record_absent (record_absent),
    .record_release(record_release),
    .start_count   (start_count),
    .queue_valid   (queue_valid),
    .queue_beat    (queue_beat),
    .after_valid   (after_valid),
    .after_beat    (after_beat),
    .after_shared  (after_shared),
    .marked        (marked),
    .beat_ready    (beat_ready),
    .beat_load     (beat_load),
    .beat_data_load(beat_data_load),
    .beat_data     (beat_data),
    .beat_own      (beat_own),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_empty    (beat_empty),
    .field_hit     (field_hit),
    .field_lane    (field_lane),
    .field_value   (field_value),
    .free_beat     (free_beat),
    .free_seq      (free_seq),
    .bad_count     (bad_count),
    .drop_count    (drop_count)
  );

  // Insertion
  logic         egress_ready;
  logic         inserted_valid;
  logic [511:0] inserted_data;
  logic [7:0]   inserted_sop;
  logic [7:0]   inserted_eop;
  logic [23:0]  inserted_empty;

  cso_insert u_insert (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .load      (beat_load),
    .data_load (beat_data_load),
    .load_data (beat_data),
    .load_own  (beat_own),
    .load_sop  (beat_sop),
    .load_eop  (beat_eop),
    .load_empty(beat_empty),
    .load_hit  (field_hit),
    .load_lane (field_lane),
    .load_value(field_value),
    .out_ready (egress_ready),
    .ready     (beat_ready),
    .out_valid (inserted_valid),
    .out_data  (inserted_data),
    .out_sop   (inserted_sop),
    .out_eop   (inserted_eop),
    .out_empty (inserted_empty)
  );

  // Output and skid registers
  cso_egress u_egress (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (inserted_valid),
    .in_ready   (egress_ready),
    .in_data    (inserted_data),
    .in_sop     (inserted_sop),
    .in_eop     (inserted_eop),
    .in_empty   (inserted_empty),
    .out_ready  (out_ready),
    .out_valid_q(out_valid_q),
    .out_data   (out_data),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_empty  (out_empty)
  );

endmodule
