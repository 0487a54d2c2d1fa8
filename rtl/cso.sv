// Gallery-CSO: transmit checksum offload for one Tx path. Packets from the
// DMA engine are stored whole in the packet buffer while the checksum path
// sums them, and leave for the MAC with their checksums and CRC written.
// The MAC-to-Rx-parser bus crosses the block in two flop stages on rx_clk.
module cso #(
  parameter int SUM_ENGINES = 2
) (
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tx_in_valid,
  output logic         tx_in_ready,
  input  logic [511:0] tx_in_data,
  input  logic [7:0]   tx_in_sop,
  input  logic [7:0]   tx_in_eop,
  input  logic [23:0]  tx_in_empty,
  input  logic [127:0] tx_in_desc,

  output logic         tx_out_valid,
  input  logic         tx_out_ready,
  output logic [511:0] tx_out_data,
  output logic [7:0]   tx_out_sop,
  output logic [7:0]   tx_out_eop,
  output logic [23:0]  tx_out_empty,
  output logic         tx_out_abort,
  output logic [15:0]  tx_out_bad_count,
  output logic [15:0]  tx_out_drop_count,

  input  logic [511:0] rx_in_data,
  input  logic [47:0]  rx_in_sideband,
  output logic [511:0] rx_out_data,
  output logic [47:0]  rx_out_sideband
);

  // Resets
  logic tx_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_reset;

  cso_reset_sync u_tx_reset_sync (
    .clk      (tx_clk),
    .rst_n_in (tx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tx_rst_sync_n)
  );

  cso_reset_sync u_rx_reset_sync (
    .clk      (rx_clk),
    .rst_n_in (rx_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rx_rst_sync_n)
  );

  assign tx_reset = ~tx_rst_sync_n;

  // Ingress to the checksum path and the packet store
  logic         in_ready_q;
  logic [8:0]   free_beat;
  logic [7:0]   free_seq;
  logic [511:0] beat_data;
  logic         store_valid;
  logic [8:0]   store_beat;
  logic [1:0]        start_valid;
  logic [1:0][7:0]   start_seq;
  logic [1:0][8:0]   start_beat;
  logic [1:0][2:0]   start_seg;
  logic [1:0]        start_shared;
  logic [1:0]        slice_valid;
  logic [1:0][2:0]   slice_first;
  logic [1:0][2:0]   slice_last;
  logic [1:0]        slice_sop;
  logic [1:0]        slice_eop;
  logic [1:0][2:0]   slice_empty;
  logic [1:0][13:0]  slice_base;
  logic [1:0][7:0]   slice_seq;
  logic [1:0][7:0]   slice_profile;
  logic [1:0][31:0]  slice_offsets;
  logic [1:0][8:0]   slice_start_beat;
  logic [1:0][2:0]   slice_start_seg;
  logic [1:0]        slice_drop;
  logic [1:0][1:0]   slice_ip_end_valid;
  logic [1:0][1:0][13:0] slice_ip_end;

  cso_ingress u_ingress (
    .clk               (tx_clk),
    .reset             (tx_reset),
    .scan_en           (scan_en),
    .in_valid          (tx_in_valid),
    .in_data           (tx_in_data),
    .in_sop            (tx_in_sop),
    .in_eop            (tx_in_eop),
    .in_empty          (tx_in_empty),
    .in_desc           (tx_in_desc),
    .ready_q           (in_ready_q),
    .free_beat         (free_beat),
    .free_seq          (free_seq),
    .beat_data         (beat_data),
    .store_valid       (store_valid),
    .store_beat        (store_beat),
    .start_valid       (start_valid),
    .start_seq         (start_seq),
    .start_beat        (start_beat),
    .start_seg         (start_seg),
    .start_shared      (start_shared),
    .slice_valid       (slice_valid),
    .slice_first       (slice_first),
    .slice_last        (slice_last),
    .slice_sop         (slice_sop),
    .slice_eop         (slice_eop),
    .slice_empty       (slice_empty),
    .slice_base        (slice_base),
    .slice_seq         (slice_seq),
    .slice_profile     (slice_profile),
    .slice_offsets     (slice_offsets),
    .slice_start_beat  (slice_start_beat),
    .slice_start_seg   (slice_start_seg),
    .slice_drop        (slice_drop),
    .slice_ip_end_valid(slice_ip_end_valid),
    .slice_ip_end      (slice_ip_end)
  );

  // Sums, CRC and finalization
  logic [1:0]        done_valid;
  logic [1:0][7:0]   done_seq;
  logic [1:0][127:0] done_record;

  cso_checksum #(
    .SUM_ENGINES(SUM_ENGINES)
  ) u_checksum (
    .clk               (tx_clk),
    .reset             (tx_reset),
    .scan_en           (scan_en),
    .beat_data         (beat_data),
    .slice_valid       (slice_valid),
    .slice_first       (slice_first),
    .slice_last        (slice_last),
    .slice_sop         (slice_sop),
    .slice_eop         (slice_eop),
    .slice_empty       (slice_empty),
    .slice_base        (slice_base),
    .slice_seq         (slice_seq),
    .slice_profile     (slice_profile),
    .slice_offsets     (slice_offsets),
    .slice_start_beat  (slice_start_beat),
    .slice_start_seg   (slice_start_seg),
    .slice_drop        (slice_drop),
    .slice_ip_end_valid(slice_ip_end_valid),
    .slice_ip_end      (slice_ip_end),
    .done_valid        (done_valid),
    .done_seq          (done_seq),
    .done_record       (done_record)
  );

  // Packet buffer, store, insertion and Tx out
  logic out_valid_q;

  cso_backend u_backend (
    .clk         (tx_clk),
    .reset       (tx_reset),
    .scan_en     (scan_en),
    .store_valid (store_valid),
    .store_beat  (store_beat),
    .store_data  (beat_data),
    .start_valid (start_valid),
    .start_seq   (start_seq),
    .start_beat  (start_beat),
    .start_seg   (start_seg),
    .start_shared(start_shared),
    .drop_mark   (slice_drop[0]),
    .drop_seq    (slice_seq[0]),
    .done_valid  (done_valid),
    .done_seq    (done_seq),
    .done_record (done_record),
    .free_beat   (free_beat),
    .free_seq    (free_seq),
    .out_ready   (tx_out_ready),
    .out_valid_q (out_valid_q),
    .out_data    (tx_out_data),
    .out_sop     (tx_out_sop),
    .out_eop     (tx_out_eop),
    .out_empty   (tx_out_empty),
    .bad_count   (tx_out_bad_count),
    .drop_count  (tx_out_drop_count)
  );

  // Port gates: a synchronous reset would reach these one edge late
  assign tx_in_ready = in_ready_q & tx_rst_sync_n;
  assign tx_out_valid = out_valid_q & tx_rst_sync_n;
  assign tx_out_abort = ~tx_rst_sync_n;

  // Passthrough
  logic [47:0] rx_sideband_q;

  cso_passthrough u_passthrough (
    .clk         (rx_clk),
    .in_data     (rx_in_data),
    .in_sideband (rx_in_sideband),
    .out_data    (rx_out_data),
    .out_sideband(rx_sideband_q)
  );

  assign rx_out_sideband = rx_sideband_q & {48{rx_rst_sync_n}};

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
