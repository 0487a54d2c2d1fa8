// Self-checking top-level testbench for cso.
module cso_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cso_model_pkg::*;

  // Ports
  logic         tx_clk;
  logic         tx_rst_n;
  logic         rx_clk;
  logic         rx_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         tx_in_valid;
  logic         tx_in_ready;
  logic [511:0] tx_in_data;
  logic [7:0]   tx_in_sop;
  logic [7:0]   tx_in_eop;
  logic [23:0]  tx_in_empty;
  logic [127:0] tx_in_desc;
  logic         tx_out_valid;
  logic         tx_out_ready;
  logic [511:0] tx_out_data;
  logic [7:0]   tx_out_sop;
  logic [7:0]   tx_out_eop;
  logic [23:0]  tx_out_empty;
  logic         tx_out_abort;
  logic [15:0]  tx_out_bad_count;
  logic [15:0]  tx_out_drop_count;
  logic [511:0] rx_in_data;
  logic [47:0]  rx_in_sideband;
  logic [511:0] rx_out_data;
  logic [47:0]  rx_out_sideband;

  cso dut (
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .tx_in_valid      (tx_in_valid),
    .tx_in_ready      (tx_in_ready),
    .tx_in_data       (tx_in_data),
    .tx_in_sop        (tx_in_sop),
    .tx_in_eop        (tx_in_eop),
    .tx_in_empty      (tx_in_empty),
    .tx_in_desc       (tx_in_desc),
    .tx_out_valid     (tx_out_valid),
    .tx_out_ready     (tx_out_ready),
    .tx_out_data      (tx_out_data),
    .tx_out_sop       (tx_out_sop),
    .tx_out_eop       (tx_out_eop),
    .tx_out_empty     (tx_out_empty),
    .tx_out_abort     (tx_out_abort),
    .tx_out_bad_count (tx_out_bad_count),
    .tx_out_drop_count(tx_out_drop_count),
    .rx_in_data       (rx_in_data),
    .rx_in_sideband   (rx_in_sideband),
    .rx_out_data      (rx_out_data),
    .rx_out_sideband  (rx_out_sideband)
  );

  // A packet's first beat leaves within LATENCY_LIMIT cycles of its last
  // beat arriving, or within QUEUED_GAP cycles of the previous packet's
  // last beat leaving, whichever is later
  localparam int LATENCY_LIMIT = 11;
  localparam int QUEUED_GAP = 2;
  localparam real RX_PERIOD_NS = 1.0;

  // Inputs change this long after the edge that samples them
  localparam real DRIVE_DELAY_NS = 0.05;

  // Run settings
  real    period_ns;
  string  test_name;
  int     seed = 0;
  bit     setup_done = 0;
  real    watchdog_ns;

  // Prints every packet in and out
  bit     trace = 0;

  // Checks that a run turns on
  bit     checks_on = 0;
  bit     latency_checked = 0;
  bit     in_ready_must_hold = 0;

  longint cycle = 0;
  cso_model model;

  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    return $urandom;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Clocks
  task automatic run_tx_clock();
    int period_ps;
    real high_ns;
    real low_ns;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) tx_clk = 1'b1;
      #(high_ns) tx_clk = 1'b0;
    end
  endtask

  // The receive clock starts off the transmit edges, since the two are unrelated
  task automatic run_rx_clock();
    #0.237;
    forever begin
      #(RX_PERIOD_NS / 2) rx_clk = 1'b1;
      #(RX_PERIOD_NS / 2) rx_clk = 1'b0;
    end
  endtask

  always @(posedge tx_clk)
    cycle <= cycle + 1;

  // Reset synchronizers as the ports see them
  logic [1:0] tx_sync;
  logic [1:0] rx_sync;
  int         tx_since_release = 1000;

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n)
      tx_sync <= 2'b00;
    else
      tx_sync <= {tx_sync[0], 1'b1};

  always @(posedge rx_clk or negedge rx_rst_n)
    if (!rx_rst_n)
      rx_sync <= 2'b00;
    else
      rx_sync <= {rx_sync[0], 1'b1};

  always @(posedge tx_clk)
    tx_since_release <= (tx_sync == 2'b01) ? 0 : tx_since_release + 1;

  // Packets

  class tb_packet;
    int          id;
    byte_queue_t data;
    bit [63:0]   descriptor;
    bit          is_config = 1'b0;
    int          start_at = -1;
    bit          new_beat = 1'b0;
    int          idle_before = 0;
    int          parity = -1;
    int          beat_gap = 0;
    int          expect_bad = -1;
    bit          expect_drop = 1'b0;
    int          start_seg = 0;
    int          epoch = -1;
    int          built_epoch = 0;
  endclass

  class expected_packet;
    int          id;
    int          start_seg;
    byte_queue_t data;
    bit [63:0]   descriptor;
    longint      in_cycle;
    bit          bad;
    int unsigned drops_before;
  endclass

  typedef struct {
    bit outer_ipv6;
    int outer_vlans;
    bit outer_options;
    int outer_kind;
    bit ipv4_sum;
    bit tunnel;
    bit inner_ipv6;
    int inner_vlans;
    bit inner_options;
    int inner_kind;
    int size;
    int inner_size;
    int pad_to;
    int inner_pad_to;
  } shape_t;

  // Counts Tx resets, so that packets cut by one are known
  int          epoch = 0;

  int          next_id = 0;
  tb_packet    send_queue [$];
  tb_packet    in_flight [int];
  bit [7:0]    bench_table [16] = '{default: 8'h00};
  int          next_victim = 1;

  function automatic tb_packet new_packet();
    tb_packet p;
    p = new;
    p.id = next_id;
    p.built_epoch = epoch;
    next_id++;
    return p;
  endfunction

  function automatic void send(tb_packet p);
    in_flight[p.id] = p;
    send_queue.push_back(p);
  endfunction

  // Header fields
  function automatic void put8(ref byte_queue_t data, input int value);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put16(ref byte_queue_t data, input int value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put_random(ref byte_queue_t data, input int count);
    repeat (count)
      data.push_back($urandom);
  endfunction

  function automatic void set16(ref byte_queue_t data, input int offset, int value);
    data[offset] = value[15:8];
    data[offset + 1] = value[7:0];
  endfunction

  function automatic int protocol_number(int kind);
    case (kind)
      KIND_TCP:  return 6;
      KIND_UDP:  return 17;
      KIND_SCTP: return 132;
      default:   return 1;
    endcase
  endfunction

  function automatic void put_ethernet(ref byte_queue_t data, input int vlans, bit ipv6);
    put_random(data, 12);
    for (int i = 0; i < vlans; i++) begin
      put16(data, (i == 0 && vlans > 1) ? 16'h88A8 : 16'h8100);
      put16(data, $urandom_range(16'hFFFF));
    end
    put16(data, ipv6 ? 16'h86DD : 16'h0800);
  endfunction

  // IPv4 options are seven NOPs and an EOL. The IPv6 extension is a
  // hop-by-hop header holding one PadN.
  function automatic void put_ip(ref byte_queue_t data, input bit ipv6, bit options, int protocol);
    if (!ipv6) begin
      put8(data, options ? 8'h47 : 8'h45);
      put8(data, $urandom);
      put16(data, 0);
      put16(data, $urandom);
      put16(data, 16'h4000);
      put8(data, 64);
      put8(data, protocol);
      put_random(data, 2);
      put_random(data, 8);
      if (options) begin
        repeat (7)
          put8(data, 1);
        put8(data, 0);
      end
    end else begin
      put8(data, 8'h60 | $urandom_range(15));
      put_random(data, 3);
      put16(data, 0);
      put8(data, options ? 0 : protocol);
      put8(data, 64);
      put_random(data, 32);
      if (options) begin
        put8(data, protocol);
        put8(data, 0);
        put8(data, 1);
        put8(data, 4);
        put16(data, 0);
        put16(data, 0);
      end
    end
  endfunction

  // Checksum fields carry whatever the DMA engine leaves there
  function automatic void put_l4(ref byte_queue_t data, input int kind, int destination_port);
    case (kind)
      KIND_TCP: begin
        put16(data, $urandom);
        put16(data, destination_port);
        put_random(data, 8);
        put8(data, 8'h50);
        put8(data, 8'h10 | $urandom_range(8'h0F));
        put16(data, $urandom);
        put_random(data, 2);
        put16(data, 0);
      end
      KIND_UDP: begin
        put16(data, $urandom);
        put16(data, destination_port);
        put16(data, 0);
        put_random(data, 2);
      end
      KIND_SCTP: begin
        put16(data, $urandom);
        put16(data, destination_port);
        put_random(data, 4);
        put_random(data, 4);
        put8(data, 0);
        put8(data, 3);
        put16(data, 0);
        put_random(data, 12);
      end
      default: begin
        put8(data, 8);
        put8(data, 0);
        put_random(data, 6);
      end
    endcase
  endfunction

  function automatic void set_lengths(ref byte_queue_t data, input int l3, int l4, int ip_end, bit ipv6, int kind);
    if (ipv6)
      set16(data, l3 + 4, ip_end - l3 - 40);
    else
      set16(data, l3 + 2, ip_end - l3);
    if (kind == KIND_UDP)
      set16(data, l4 + 4, ip_end - l4);
    if (kind == KIND_SCTP)
      set16(data, l4 + 14, ip_end - l4 - 12);
  endfunction

  function automatic bit [7:0] profile_of(shape_t shape);
    bit [7:0] value;
    value = 8'h00;
    value[0] = shape.ipv4_sum && !shape.outer_ipv6;
    value[1] = shape.outer_ipv6;
    value[3:2] = shape.outer_kind[1:0];
    if (shape.tunnel) begin
      value[4] = 1'b1;
      value[5] = shape.inner_ipv6;
      value[7:6] = shape.inner_kind[1:0];
    end
    return value;
  endfunction

  // Builds a frame of the shape with real lengths, descriptor offsets and
  // junk in the reserved descriptor bits. A tunnel is VXLAN over UDP.
  function automatic tb_packet build_packet(shape_t shape);
    tb_packet    p;
    byte_queue_t data;
    int          l3;
    int          l4;
    int          inner_l3;
    int          inner_l4;
    int          inner_start;
    int          inner_end;
    int          ip_end;

    p = new_packet();
    inner_l3 = $urandom_range(255);
    inner_l4 = $urandom_range(255);

    put_ethernet(data, shape.outer_vlans, shape.outer_ipv6);
    l3 = data.size();
    put_ip(data, shape.outer_ipv6, shape.outer_options,
           protocol_number(shape.tunnel ? KIND_UDP : shape.outer_kind));
    l4 = data.size();

    if (shape.tunnel) begin
      put_l4(data, KIND_UDP, 4789);
      put8(data, 8'h08);
      put16(data, 0);
      put8(data, 0);
      put_random(data, 3);
      put8(data, 0);
      inner_start = data.size();
      put_ethernet(data, shape.inner_vlans, shape.inner_ipv6);
      inner_l3 = data.size();
      put_ip(data, shape.inner_ipv6, shape.inner_options, protocol_number(shape.inner_kind));
      inner_l4 = data.size();
      put_l4(data, shape.inner_kind, $urandom_range(16'hFFFF));
      while (data.size() - inner_start < shape.inner_size)
        put8(data, $urandom);
      inner_end = data.size();
      set_lengths(data, inner_l3, inner_l4, inner_end, shape.inner_ipv6, shape.inner_kind);
      while (data.size() - inner_start < shape.inner_pad_to)
        put8(data, 0);
    end else begin
      put_l4(data, shape.outer_kind, $urandom_range(16'hFFFF));
      while (data.size() < shape.size)
        put8(data, $urandom);
    end

    ip_end = data.size();
    set_lengths(data, l3, l4, ip_end, shape.outer_ipv6, shape.tunnel ? KIND_UDP : shape.outer_kind);
    while (data.size() < shape.pad_to)
      put8(data, 0);

    p.data = data;
    p.descriptor = {random32(), random32()};
    p.descriptor[4] = 1'b0;
    p.descriptor[15:8] = l3[7:0];
    p.descriptor[23:16] = l4[7:0];
    p.descriptor[31:24] = inner_l3[7:0];
    p.descriptor[39:32] = inner_l4[7:0];
    return p;
  endfunction

  // A packet of random bytes, which no profile can make sense of
  function automatic tb_packet raw_packet(int size);
    tb_packet p;
    p = new_packet();
    put_random(p.data, size);
    p.descriptor = {random32(), random32()};
    p.descriptor[4] = 1'b0;
    return p;
  endfunction

  function automatic tb_packet config_packet(int index, bit [7:0] value, int length);
    tb_packet p;
    p = new_packet();
    p.is_config = 1'b1;
    put8(p.data, {4'($urandom), 4'(index)});
    put8(p.data, $urandom);
    put8(p.data, value);
    put_random(p.data, 61);
    while (p.data.size() > length)
      void'(p.data.pop_back());
    p.descriptor = {random32(), random32()};
    p.descriptor[4] = 1'b1;
    return p;
  endfunction

  // The bench keeps its own picture of the table and writes an entry with a
  // configuration packet ahead of the first packet that needs it.
  function automatic int entry_for(bit [7:0] value);
    int index;
    foreach (bench_table[i])
      if (bench_table[i] == value)
        return i;
    index = next_victim;
    next_victim = (next_victim == 15) ? 1 : next_victim + 1;
    send(config_packet(index, value, $urandom_range(12, 4)));
    bench_table[index] = value;
    return index;
  endfunction

  // An IP packet behind lead bytes of any even count, its L4 header and
  // payload running to ip_end, and trailer bytes of junk after it
  function automatic tb_packet bare_packet(int lead, bit ipv6, bit options, int kind, int ip_end, int trailer);
    tb_packet p;
    int       l3;
    int       l4;
    bit [7:0] profile;

    p = new_packet();
    put_random(p.data, lead);
    l3 = p.data.size();
    put_ip(p.data, ipv6, options, protocol_number(kind));
    l4 = p.data.size();
    while (p.data.size() < ip_end)
      put8(p.data, $urandom);
    if (ipv6)
      set16(p.data, l3 + 4, ip_end - l3 - 40);
    else
      set16(p.data, l3 + 2, ip_end - l3);
    put_random(p.data, trailer);

    profile = 8'h00;
    profile[0] = !ipv6;
    profile[1] = ipv6;
    profile[3:2] = kind[1:0];
    p.descriptor = {random32(), random32()};
    p.descriptor[4] = 1'b0;
    p.descriptor[15:8] = l3[7:0];
    p.descriptor[23:16] = l4[7:0];
    p.descriptor[3:0] = 4'(entry_for(profile));
    p.expect_bad = 0;
    return p;
  endfunction

  // Random shapes
  function automatic shape_t plain_shape(int size, int kind, bit ipv6);
    shape_t shape;
    shape = '{default: 0};
    shape.outer_ipv6 = ipv6;
    shape.outer_kind = kind;
    shape.ipv4_sum = !ipv6;
    shape.size = size;
    shape.outer_vlans = ($urandom_range(99) < 20) ? $urandom_range(2, 1) : 0;
    shape.outer_options = ($urandom_range(99) < 15);
    return shape;
  endfunction

  function automatic shape_t tunnel_shape(int size);
    shape_t shape;
    int     pick;
    shape = plain_shape(size, KIND_UDP, $urandom_range(99) < 30);
    shape.tunnel = 1'b1;
    pick = $urandom_range(99);
    if (pick < 10)
      shape.outer_kind = KIND_NONE;
    else if (pick < 20)
      shape.ipv4_sum = 1'b0;
    shape.inner_ipv6 = $urandom_range(99) < 35;
    shape.inner_vlans = ($urandom_range(99) < 25) ? 1 : 0;
    shape.inner_options = $urandom_range(99) < 15;
    pick = $urandom_range(99);
    shape.inner_kind = (pick < 45) ? KIND_TCP : (pick < 75) ? KIND_UDP : (pick < 92) ? KIND_SCTP : KIND_NONE;
    shape.inner_size = size - 50 - 4 * shape.outer_vlans - (shape.outer_ipv6 ? 20 : 0);
    // A guest's minimum frame, padded before it was tunneled
    if ($urandom_range(99) < 15) begin
      shape.inner_size = 0;
      shape.inner_pad_to = 60;
    end
    return shape;
  endfunction

  function automatic tb_packet shaped_packet(shape_t shape);
    tb_packet p;
    p = build_packet(shape);
    p.expect_bad = 0;
    p.descriptor[3:0] = 4'(entry_for(profile_of(shape)));
    return p;
  endfunction

  // Mostly TCP and UDP over IPv4, with some IPv6, SCTP, VXLAN and non-IP
  // frames
  function automatic tb_packet mixed_packet(int size, int tunnel_percent, int sctp_percent, int ipv6_percent);
    shape_t shape;
    int     pick;
    bit     ipv6;

    pick = $urandom_range(99);
    if (pick < 3) begin
      tb_packet p;
      p = raw_packet(size);
      p.descriptor[3:0] = 4'(entry_for(8'h00));
      return p;
    end

    ipv6 = $urandom_range(99) < ipv6_percent;
    pick = $urandom_range(99);
    if (pick < tunnel_percent)
      shape = tunnel_shape(size);
    else if (pick < tunnel_percent + sctp_percent)
      shape = plain_shape(size, KIND_SCTP, ipv6);
    else if ($urandom_range(99) < 4)
      shape = plain_shape(size, KIND_NONE, 1'b0);
    else
      shape = plain_shape(size, ($urandom_range(99) < 65) ? KIND_TCP : KIND_UDP, ipv6);

    // Short frames padded to the Ethernet minimum
    if (!shape.tunnel && size <= 60 && $urandom_range(99) < 50)
      shape.pad_to = 60;
    return shaped_packet(shape);
  endfunction

  // A packet of exactly size bytes, as real as that size allows
  function automatic tb_packet packet_of_size(int size);
    tb_packet p;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (size >= 42 + 20 * attempt) begin
        p = mixed_packet(size, (attempt == 0) ? 15 : 0, (attempt == 0) ? 8 : 0, (attempt < 2) ? 20 : 0);
        if (p.data.size() == size)
          return p;
        in_flight.delete(p.id);
      end
    end
    if (size >= 42) begin
      shape_t shape;
      shape = '{default: 0};
      shape.outer_kind = KIND_UDP;
      shape.ipv4_sum = 1'b1;
      shape.size = size;
      p = build_packet(shape);
      if (p.data.size() == size) begin
        p.descriptor[3:0] = 4'(entry_for(profile_of(shape)));
        return p;
      end
    end
    p = raw_packet(size);
    p.descriptor[3:0] = 4'($urandom_range(15));
    return p;
  endfunction

  function automatic int workload_size();
    int pick;
    pick = $urandom_range(999);
    if (pick < 300) return $urandom_range(128, 57);
    if (pick < 550) return $urandom_range(600, 129);
    if (pick < 850) return $urandom_range(1518, 601);
    if (pick < 950) return $urandom_range(4000, 1519);
    return $urandom_range(9600, 9000);
  endfunction

  // 42 to 56 bytes: six or seven segments
  function automatic tb_packet minimum_frame();
    shape_t shape;
    shape = plain_shape($urandom_range(56, 42), ($urandom_range(99) < 50) ? KIND_TCP : KIND_UDP, 1'b0);
    shape.outer_options = 1'b0;
    if (shape.outer_kind == KIND_TCP)
      shape.outer_vlans = 0;
    return shaped_packet(shape);
  endfunction

  int burst_left = 0;

  function automatic void send_workload_packet();
    if (burst_left == 0 && $urandom_range(99) < 8)
      burst_left = $urandom_range(60, 20);
    if (burst_left > 0) begin
      burst_left--;
      send(minimum_frame());
    end else begin
      send(mixed_packet(workload_size(), 10, 3, 15));
    end
  endfunction

  // Tx in

  typedef struct {
    logic [511:0] data;
    logic [7:0]   sop;
    logic [7:0]   eop;
    logic [23:0]  empty;
    logic [127:0] desc;
    int           starts [2];
    int           start_count;
    int           ends [2];
    int           end_count;
    int           packet_ids [2];
    int           packet_count;
    int           idle_before;
    int           parity;
    bit           continues;
  } beat_t;

  tb_packet packing;
  int       packing_offset = 0;
  beat_t    offer;
  bit       offer_built = 0;
  bit       offer_shown = 0;
  int       offer_idle = 0;
  int       valid_gap_percent = 0;

  longint   beats_taken = 0;
  longint   beats_ending_two = 0;
  longint   window_start = 0;
  longint   window_end = 0;
  longint   window_beats = 0;
  longint   window_starved = 0;
  realtime  window_start_time = 0;
  realtime  window_end_time = 0;
  longint   stalled_offers = 0;

  int       packets_in = 0;
  int       packets_changed = 0;
  int       configs_in = 0;
  int       packets_cut_in = 0;
  int       configs_slot0 = 0;
  int       configs_slot1 = 0;
  int       configs_same_beat = 0;

  function automatic void place_segments(inout beat_t b, inout int seg);
    int count;
    while (seg < 8) begin
      count = packing.data.size() - packing_offset;
      if (count > 8)
        count = 8;
      for (int k = 0; k < count; k++)
        b.data[64*seg + 8*k +: 8] = packing.data[packing_offset + k];
      packing_offset += count;
      if (packing_offset == packing.data.size()) begin
        b.eop[seg] = 1'b1;
        b.empty[3*seg +: 3] = 3'(8 - count);
        b.ends[b.end_count] = packing.id;
        b.end_count++;
        packing = null;
        seg++;
        return;
      end
      seg++;
    end
  endfunction

  // Packs queued packets into the next beat: at most two packets, each
  // starting on a segment, idle segments and bytes left as junk
  function automatic bit build_beat(output beat_t b);
    tb_packet p;
    int       seg;
    int       count;

    b.data = random512();
    b.sop = 8'h00;
    b.eop = 8'h00;
    b.empty = random32();
    b.desc = {random32(), random32(), random32(), random32()};
    b.start_count = 0;
    b.end_count = 0;
    b.packet_count = 0;
    b.idle_before = 0;
    b.parity = -1;
    b.continues = 1'b0;
    seg = 0;
    count = 0;

    if (packing != null) begin
      b.continues = 1'b1;
      b.idle_before = packing.beat_gap;
      b.packet_ids[0] = packing.id;
      b.packet_count = 1;
      count = 1;
      place_segments(b, seg);
    end

    while (seg < 8 && count < 2 && send_queue.size() > 0) begin
      p = send_queue[0];
      if (count > 0 && (p.new_beat || p.idle_before > 0 || p.parity >= 0))
        break;
      if (p.start_at >= 0) begin
        if (p.start_at < seg)
          break;
        seg = p.start_at;
      end
      void'(send_queue.pop_front());
      if (count == 0) begin
        b.idle_before = p.idle_before;
        b.parity = p.parity;
      end
      count++;
      b.sop[seg] = 1'b1;
      if (b.start_count == 0)
        b.desc[63:0] = p.descriptor;
      else
        b.desc[127:64] = p.descriptor;
      b.starts[b.start_count] = p.id;
      b.start_count++;
      b.packet_ids[b.packet_count] = p.id;
      b.packet_count++;
      p.start_seg = seg;
      packing = p;
      packing_offset = 0;
      place_segments(b, seg);
    end
    return count > 0;
  endfunction

  // Counts configuration packets that share a beat with a packet using
  // the entry they write
  function automatic void note_shared_configs(beat_t b);
    tb_packet first;
    tb_packet second;

    if (b.packet_count < 2)
      return;
    first = in_flight[b.packet_ids[0]];
    second = in_flight[b.packet_ids[1]];
    if (first.is_config && first.data.size() >= 4) begin
      if (second.is_config && second.data.size() >= 4 && second.data[0][3:0] == first.data[0][3:0])
        configs_same_beat++;
      else if (!second.is_config && second.descriptor[3:0] == first.data[0][3:0])
        configs_slot0++;
    end else if (!first.is_config && second.is_config && second.data.size() >= 4
                 && first.descriptor[3:0] == second.data[0][3:0]) begin
      configs_slot1++;
    end
  endfunction

  expected_packet expected [$];

  function automatic string show_bytes(byte_queue_t data);
    string text;
    text = "";
    for (int i = 0; i < data.size() && i < 160; i++)
      text = {text, $sformatf("%02h", data[i]), (i % 2 == 1) ? " " : ""};
    return text;
  endfunction

  function automatic void packet_ended(tb_packet p);
    byte_queue_t    result;
    bit [7:0]       profile;
    int unsigned    bad_before;
    int unsigned    drop_before;
    string          problem;
    expected_packet e;

    if (trace) begin
      string note;
      note = "";
      if (p.is_config)
        note = {note, ", configuration"};
      if (p.epoch != epoch)
        note = {note, ", cut"};
      $display("trace in  cycle %0d packet %0d: %0d bytes from segment %0d%s", cycle, p.id, p.data.size(),
               p.start_seg, note);
    end
    if (p.epoch != epoch) begin
      packets_cut_in++;
      return;
    end

    if (p.is_config)
      configs_in++;
    else
      packets_in++;

    profile = model.profile_table[p.descriptor[3:0]];
    bad_before = model.bad_count;
    drop_before = model.drop_count;

    if (model.take(p.data, p.descriptor, result)) begin
      if (model.bad_count == bad_before) begin
        problem = receiver_check(result, p.descriptor, profile);
        if (problem != "")
          fail($sformatf("model output of packet %0d (descriptor %016h, profile %02h): %s, %s", p.id, p.descriptor,
                         profile, problem, show_bytes(result)));
      end
      if (result != p.data)
        packets_changed++;
      e = new;
      e.id = p.id;
      e.start_seg = p.start_seg;
      e.data = result;
      e.descriptor = p.descriptor;
      e.in_cycle = cycle;
      e.bad = (model.bad_count != bad_before);
      e.drops_before = model.drop_count;
      expected.push_back(e);
    end

    // A packet built before a Tx reset was meant for the old table
    if (p.built_epoch != epoch)
      return;
    if (p.expect_bad >= 0 && (model.bad_count != bad_before) != p.expect_bad[0])
      fail($sformatf("bench: packet %0d was meant to be %0s: %0d bytes, descriptor %016h, profile %02h, %s",
                     p.id, p.expect_bad ? "bad " : "good", p.data.size(), p.descriptor, profile, show_bytes(p.data)));
    if (p.expect_drop && model.drop_count == drop_before)
      fail($sformatf("bench: packet %0d was meant to be dropped", p.id));
  endfunction

  function automatic void beat_taken(beat_t b);
    beats_taken++;
    if (b.end_count == 2)
      beats_ending_two++;
    if (cycle >= window_start && cycle < window_end)
      window_beats++;
    for (int i = 0; i < b.start_count; i++)
      in_flight[b.starts[i]].epoch = epoch;
    note_shared_configs(b);
    for (int i = 0; i < b.end_count; i++) begin
      packet_ended(in_flight[b.ends[i]]);
      in_flight.delete(b.ends[i]);
    end
  endfunction

  function automatic void show_idle();
    tx_in_valid = 1'b0;
    tx_in_data = random512();
    tx_in_sop = random32();
    tx_in_eop = random32();
    tx_in_empty = random32();
    tx_in_desc = {random32(), random32(), random32(), random32()};
  endfunction

  // A beat once shown stays until it is taken. One simulator resumes this
  // process ahead of the clocked logic at the edge, so the inputs change a
  // little after the edge rather than by nonblocking assignment.
  initial begin
    wait (setup_done);
    void'($urandom(seed * 16 + 1));
    show_idle();
    forever begin
      @(posedge tx_clk);
      if (tx_in_valid === 1'b1 && tx_in_ready === 1'b1) begin
        beat_taken(offer);
        offer_built = 1'b0;
        offer_shown = 1'b0;
      end else if (tx_in_valid === 1'b1) begin
        stalled_offers++;
      end

      if (!offer_built && build_beat(offer)) begin
        offer_built = 1'b1;
        offer_idle = offer.idle_before;
        if (valid_gap_percent > 0 && $urandom_range(99) < valid_gap_percent)
          offer_idle += $urandom_range(3, 1);
      end

      if (cycle >= window_start && cycle < window_end && !offer_built)
        window_starved++;

      #(DRIVE_DELAY_NS);
      if (offer_built && offer_idle > 0) begin
        offer_idle--;
        show_idle();
      end else if (offer_built && (offer_shown || offer.parity < 0 || cycle % 2 == offer.parity)) begin
        offer_shown = 1'b1;
        tx_in_valid = 1'b1;
        tx_in_data = offer.data;
        tx_in_sop = offer.sop;
        tx_in_eop = offer.eop;
        tx_in_empty = offer.empty;
        tx_in_desc = offer.desc;
      end else begin
        show_idle();
      end
    end
  end

  always @(posedge tx_clk) begin
    if (cycle == window_start)
      window_start_time = $realtime;
    if (cycle == window_end)
      window_end_time = $realtime;
  end

  function automatic bit tx_in_idle();
    return send_queue.size() == 0 && packing == null && !offer_built;
  endfunction

  // Tx out

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  int ready_mode = 0;
  int ready_percent = 50;

  initial begin
    wait (setup_done);
    void'($urandom(seed * 16 + 2));
    tx_out_ready = 1'b1;
    forever begin
      @(posedge tx_clk);
      #(DRIVE_DELAY_NS);
      case (ready_mode)
        READY_TOGGLE: tx_out_ready = !tx_out_ready;
        READY_RANDOM: tx_out_ready = ($urandom_range(99) < ready_percent);
        READY_LOW:    tx_out_ready = 1'b0;
        default:      tx_out_ready = 1'b1;
      endcase
    end
  end

  expected_packet receiving;
  int             receive_offset = 0;
  int             packets_out = 0;
  int             beats_out = 0;
  int             packets_cut_out = 0;
  int             max_latency = 0;
  int             max_own_latency = 0;
  longint         last_out_cycle = -1000;
  int             ready_cycles_without_output = 0;

  // Packets that left Tx out and the counts that must include them
  typedef struct {
    longint      at;
    int unsigned drops;
  } drop_mark_t;

  longint         bad_leaving [$];
  drop_mark_t     drops_leaving [$];
  int unsigned    bad_due = 0;
  int unsigned    drops_due = 0;

  bit             held = 0;
  bit             held_open = 0;
  logic [511:0]   held_data;
  logic [7:0]     held_sop;
  logic [7:0]     held_eop;
  logic [23:0]    held_empty;

  // Which bytes of a Tx out beat belong to packets, given whether a
  // packet is open when the beat starts
  function automatic logic [63:0] packet_bytes(logic [7:0] sop, logic [7:0] eop, logic [23:0] empty, logic open);
    logic [63:0] mask;
    mask = '0;
    for (int s = 0; s < 8; s++) begin
      if (sop[s])
        open = 1'b1;
      if (!open)
        continue;
      for (int k = 0; k < 8; k++)
        if (!eop[s] || k < 8 - empty[3*s +: 3])
          mask[8*s + k] = 1'b1;
      if (eop[s])
        open = 1'b0;
    end
    return mask;
  endfunction

  // Idle segments carry no meaning, so only sop and the packets' own
  // segments must hold
  function automatic void check_hold();
    logic [63:0] mask;
    if (tx_out_valid !== 1'b1)
      fail("tx_out_valid fell before its beat was transferred");
    if (tx_out_sop !== held_sop)
      fail($sformatf("beat on Tx out changed before transfer: sop %02h, was %02h", tx_out_sop, held_sop));
    mask = packet_bytes(held_sop, held_eop, held_empty, held_open);
    for (int s = 0; s < 8; s++) begin
      if (!mask[8*s])
        continue;
      if (tx_out_eop[s] !== held_eop[s] || (held_eop[s] && tx_out_empty[3*s +: 3] !== held_empty[3*s +: 3]))
        fail($sformatf("beat on Tx out changed before transfer: eop or empty of segment %0d", s));
    end
    for (int i = 0; i < 64; i++)
      if (mask[i] && tx_out_data[8*i +: 8] !== held_data[8*i +: 8])
        fail($sformatf("beat on Tx out changed before transfer: byte %0d is %02h, was %02h",
                       i, tx_out_data[8*i +: 8], held_data[8*i +: 8]));
  endfunction

  function automatic void take_output_beat();
    int   packets;
    bit   any;
    int   count;
    int   latency;
    logic [7:0] seen;

    packets = (receiving != null) ? 1 : 0;
    any = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (tx_out_sop[s]) begin
        if (receiving != null)
          fail($sformatf("Tx out: sop in segment %0d while packet %0d is open", s, receiving.id));
        if (expected.size() == 0)
          fail($sformatf("Tx out: packet starts in segment %0d, none expected", s));
        receiving = expected.pop_front();
        receive_offset = 0;
        packets++;
        drops_leaving.push_back('{cycle, receiving.drops_before});
        if (s != receiving.start_seg)
          fail($sformatf("Tx out: packet %0d starts in segment %0d, came in at segment %0d",
                         receiving.id, s, receiving.start_seg));
        latency = int'(cycle - receiving.in_cycle);
        if (trace)
          $display("trace out cycle %0d packet %0d: segment %0d, latency %0d", cycle, receiving.id, s, latency);
        if (latency > max_latency)
          max_latency = latency;
        if (receiving.in_cycle + LATENCY_LIMIT >= last_out_cycle + QUEUED_GAP) begin
          if (latency > max_own_latency)
            max_own_latency = latency;
          if (latency_checked && latency > LATENCY_LIMIT)
            fail($sformatf("Tx out: packet %0d took %0d cycles, limit %0d", receiving.id, latency, LATENCY_LIMIT));
        end else if (latency_checked && cycle > last_out_cycle + QUEUED_GAP) begin
          fail($sformatf("Tx out: packet %0d took %0d cycles and left %0d cycles after the packet before it",
                         receiving.id, latency, cycle - last_out_cycle));
        end
      end
      if (receiving == null)
        continue;
      any = 1'b1;
      count = tx_out_eop[s] ? 8 - int'(tx_out_empty[3*s +: 3]) : 8;
      if (receive_offset + count > receiving.data.size() || (!tx_out_eop[s] && receive_offset + count == receiving.data.size()))
        fail($sformatf("Tx out: packet %0d of %0d bytes runs past its end in segment %0d", receiving.id,
                       receiving.data.size(), s));
      if (tx_out_eop[s] && receive_offset + count != receiving.data.size())
        fail($sformatf("Tx out: packet %0d ends after %0d of %0d bytes", receiving.id,
                       receive_offset + count, receiving.data.size()));
      for (int k = 0; k < count; k++) begin
        seen = tx_out_data[64*s + 8*k +: 8];
        if (seen !== receiving.data[receive_offset + k])
          fail($sformatf("Tx out: packet %0d byte %0d is %02h, expected %02h (segment %0d, descriptor %016h)",
                         receiving.id, receive_offset + k, seen, receiving.data[receive_offset + k], s,
                         receiving.descriptor));
      end
      receive_offset += count;
      if (tx_out_eop[s]) begin
        packets_out++;
        last_out_cycle = cycle;
        if (receiving.bad)
          bad_leaving.push_back(cycle);
        receiving = null;
      end
    end
    if (!any)
      fail("Tx out: beat with no segment of any packet");
    if (packets > 2)
      fail($sformatf("Tx out: beat holds %0d packets", packets));
    beats_out++;
  endfunction

  always @(posedge tx_clk) begin
    if (checks_on && tx_sync[1]) begin
      if ($isunknown(tx_out_valid) || $isunknown(tx_in_ready) || $isunknown(tx_out_abort))
        fail("unknown value on tx_out_valid, tx_in_ready or tx_out_abort");
      if (held)
        check_hold();
      if (tx_out_valid && tx_out_ready) begin
        take_output_beat();
        ready_cycles_without_output = 0;
      end else if (tx_out_ready && (expected.size() > 0 || receiving != null)) begin
        ready_cycles_without_output++;
        if (ready_cycles_without_output > 2000)
          fail("Tx out: no beat for 2000 cycles with packets expected");
      end
      held = tx_out_valid && !tx_out_ready;
      held_open = (receiving != null);
      held_data = tx_out_data;
      held_sop = tx_out_sop;
      held_eop = tx_out_eop;
      held_empty = tx_out_empty;
    end else begin
      held = 1'b0;
    end
  end

  // The block takes a beat in every cycle while Tx out is never held off,
  // in runs whose data packets are all 42 bytes or more
  bit in_ready_seen = 0;

  always @(posedge tx_clk) begin
    if (in_ready_must_hold && tx_sync[1] && tx_since_release > 0) begin
      if (tx_in_ready === 1'b1)
        in_ready_seen = 1'b1;
      else if (in_ready_seen)
        fail("tx_in_ready fell while tx_out_ready was held high");
    end
  end

  // Counters in every cycle. A count never runs ahead of the packets taken
  // in, and takes in a bad packet within COUNT_SLACK cycles of its last beat
  // leaving, and a dropped one within COUNT_SLACK cycles of the first beat of
  // the packet after it. Differences are taken modulo 65,536 like the counts.
  localparam int COUNT_SLACK = 4;

  function automatic void check_count(string name, logic [15:0] seen, int unsigned due, int unsigned taken);
    logic [15:0] ahead;
    logic [15:0] room;
    if ($isunknown(seen))
      fail($sformatf("%s is unknown", name));
    ahead = seen - due[15:0];
    room = taken[15:0] - due[15:0];
    if (ahead > room)
      fail($sformatf("%s is %0d, expected %0d to %0d", name, seen, due[15:0], taken[15:0]));
  endfunction

  always @(posedge tx_clk) begin
    if (checks_on && tx_sync[1]) begin
      while (bad_leaving.size() > 0 && bad_leaving[0] + COUNT_SLACK <= cycle) begin
        void'(bad_leaving.pop_front());
        bad_due++;
      end
      while (drops_leaving.size() > 0 && drops_leaving[0].at + COUNT_SLACK <= cycle) begin
        drops_due = drops_leaving[0].drops;
        void'(drops_leaving.pop_front());
      end
      check_count("tx_out_bad_count", tx_out_bad_count, bad_due, model.bad_count);
      check_count("tx_out_drop_count", tx_out_drop_count, drops_due, model.drop_count);
    end
  end

  // Tx reset as the ports see it
  int accesses_at_release = 0;

  always @(negedge tx_clk) begin
    if (checks_on) begin
      if (tx_out_abort !== !tx_sync[1])
        fail($sformatf("tx_out_abort is %b, synchronizer output %b", tx_out_abort, tx_sync[1]));
      if (!tx_sync[1] && (tx_in_ready !== 1'b0 || tx_out_valid !== 1'b0))
        fail("tx_in_ready or tx_out_valid high while the Tx path is in reset");
      if (tx_sync[1] && tx_since_release == 0) begin
        if (tx_in_valid === 1'b1)
          accesses_at_release++;
        if (tx_in_ready !== 1'b0)
          fail("tx_in_ready high in the first cycle after the Tx synchronizer released");
        if (tx_out_bad_count !== 16'd0 || tx_out_drop_count !== 16'd0)
          fail($sformatf("counters %0d and %0d after a Tx reset", tx_out_bad_count, tx_out_drop_count));
      end
    end
  end

  // Passthrough

  logic [559:0] rx_sampled;
  logic [559:0] rx_expected;
  int           rx_edges = 0;
  int           rx_checks = 0;
  int           rx_sideband_gated = 0;

  initial begin
    wait (setup_done);
    void'($urandom(seed * 16 + 3));
    rx_in_data = random512();
    rx_in_sideband = {random32(), random32()};
    forever begin
      @(posedge rx_clk);
      rx_expected = rx_sampled;
      rx_sampled = {rx_in_sideband, rx_in_data};
      rx_edges++;
      #(DRIVE_DELAY_NS);
      rx_in_data = random512();
      rx_in_sideband = {random32(), random32()};
    end
  end

  function automatic void check_passthrough();
    logic [47:0] sideband;
    sideband = rx_sync[1] ? rx_expected[559:512] : 48'd0;
    if (rx_out_data !== rx_expected[511:0])
      fail("rx_out_data is not rx_in_data of two rx_clk edges before");
    if (rx_out_sideband !== sideband)
      fail($sformatf("rx_out_sideband is %012h, expected %012h (synchronizer output %b)",
                     rx_out_sideband, sideband, rx_sync[1]));
    if (!rx_sync[1])
      rx_sideband_gated++;
    rx_checks++;
  endfunction

  always @(negedge rx_clk)
    if (checks_on && rx_edges >= 3)
      check_passthrough();

  // Resets

  // A Tx reset loses every packet not yet on its way out, and the table
  // and counters start again
  task automatic tx_reset_now();
    epoch++;
    model.clear();
    foreach (bench_table[i])
      bench_table[i] = 8'h00;
    next_victim = 1;
    expected.delete();
    if (receiving != null) begin
      packets_cut_out++;
      receiving = null;
    end
    last_out_cycle = -1000;
    held = 1'b0;
    bad_leaving.delete();
    drops_leaving.delete();
    bad_due = 0;
    drops_due = 0;
    tx_rst_n = 1'b0;
    #0.005;
    if (checks_on && (tx_in_ready !== 1'b0 || tx_out_valid !== 1'b0 || tx_out_abort !== 1'b1))
      fail("tx_in_ready, tx_out_valid and tx_out_abort did not follow tx_rst_n at once");
  endtask

  task automatic tx_release_at(real fraction);
    @(posedge tx_clk);
    #(period_ns * fraction);
    tx_rst_n = 1'b1;
  endtask

  task automatic rx_reset_at(real fraction);
    @(posedge rx_clk);
    #(RX_PERIOD_NS * fraction);
    rx_rst_n = 1'b0;
    #0.005;
    if (checks_on && rx_out_sideband !== 48'd0)
      fail("rx_out_sideband did not fall with rx_rst_n");
  endtask

  task automatic rx_release_at(real fraction);
    @(posedge rx_clk);
    #(RX_PERIOD_NS * fraction);
    rx_rst_n = 1'b1;
  endtask

  // Both resets at the start, released between edges, with traffic
  // already offered so that the first cycle after release sees a transfer
  task automatic start_up();
    for (int i = 0; i < 4; i++)
      send(mixed_packet($urandom_range(300, 42), 10, 5, 15));
    #0.1;
    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    checks_on = 1'b1;
    repeat (4) @(posedge tx_clk);
    fork
      tx_release_at(0.4);
      rx_release_at(0.6);
    join
  endtask

  // Run control

  task automatic wait_cycles(int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic drain();
    while (!tx_in_idle() || expected.size() > 0 || receiving != null)
      @(posedge tx_clk);
    wait_cycles(40);
  endtask

  task automatic check_counters();
    if (tx_out_bad_count !== model.bad_count[15:0])
      fail($sformatf("tx_out_bad_count is %0d, expected %0d", tx_out_bad_count, model.bad_count[15:0]));
    if (tx_out_drop_count !== model.drop_count[15:0])
      fail($sformatf("tx_out_drop_count is %0d, expected %0d", tx_out_drop_count, model.drop_count[15:0]));
  endtask

  task automatic finish();
    drain();
    check_counters();
    if (rx_checks < 100)
      fail("bench: the passthrough was hardly checked");
    $display("%s: %0d packets and %0d configuration packets in, %0d packets and %0d beats out", test_name, packets_in,
             configs_in, packets_out, beats_out);
    $display("%s: %0d packets changed, %0d bad, %0d dropped", test_name, packets_changed, model.bad_count,
             model.drop_count);
    $display("%s: largest latency %0d cycles, %0d for packets not queued behind another, %0d passthrough checks",
             test_name, max_latency, max_own_latency, rx_checks);
    $display("BENCH PASS");
    $finish;
  endtask

  // Keeps at least depth packets queued for cycles cycles
  task automatic feed_workload(int cycles, int depth);
    repeat (cycles) begin
      @(posedge tx_clk);
      while (send_queue.size() < depth)
        send_workload_packet();
    end
  endtask

  task automatic feed_mixed(int count, int max_size, int tunnel_percent, int sctp_percent, int ipv6_percent,
                            int align_percent);
    tb_packet p;
    repeat (count) begin
      while (send_queue.size() >= 16)
        @(posedge tx_clk);
      p = mixed_packet(($urandom_range(99) < 60) ? $urandom_range(128, 42) : $urandom_range(max_size, 42),
                       tunnel_percent, sctp_percent, ipv6_percent);
      if ($urandom_range(99) < align_percent)
        p.start_at = $urandom_range(7);
      send(p);
    end
  endtask

  // Runs

  task automatic test_workload();
    real throughput;

    latency_checked = 1'b1;
    in_ready_must_hold = 1'b1;
    start_up();
    while (beats_taken == 0)
      feed_workload(1, 16);
    window_start = cycle + 300;
    window_end = window_start + 4096;
    while (cycle < window_end + 4)
      feed_workload(1, 16);

    drain();
    if (window_starved > 0)
      fail($sformatf("bench: nothing to offer in %0d cycles of the window", window_starved));
    throughput = 512.0 * window_beats / ((window_end - window_start) * period_ns);
    $display("workload: %0d beats taken in %0d cycles, %0d beats ending two packets", window_beats,
             window_end - window_start, beats_ending_two);
    if (beats_ending_two < 50)
      fail("bench: few beats ended two packets");
    $display("FIGURE throughput_gbps %0.2f", throughput);
    $display("FIGURE steady_start_ns %0.1f", window_start_time);
    $display("FIGURE steady_end_ns %0.1f", window_end_time);
    finish();
  endtask

  // The figure is the largest latency of packets that did not wait behind
  // the packet before them
  task automatic test_latency();
    tb_packet p;
    int       sizes [$];
    int       n;
    int       previous_beats;

    latency_checked = 1'b1;
    start_up();
    drain();

    // Isolated, every size up to 136 bytes and a few long ones
    for (int size = 1; size <= 136; size++)
      sizes.push_back(size);
    sizes = {sizes, 191, 192, 193, 255, 256, 257, 511, 512, 513, 1499, 1500, 1518, 9600};
    n = 0;
    previous_beats = 1;
    foreach (sizes[i]) begin
      for (int pass = 0; pass < ((sizes[i] > 136) ? 8 : 2); pass++) begin
        while (send_queue.size() >= 8)
          @(posedge tx_clk);
        p = packet_of_size(sizes[i]);
        p.start_at = (sizes[i] > 136) ? pass : (sizes[i] * 3 + pass * 5) % 8;
        p.idle_before = LATENCY_LIMIT + 4 + previous_beats;
        p.parity = n % 2;
        send(p);
        previous_beats = (sizes[i] + 63) / 64 + 1;
        n++;
      end
    end
    drain();

    // Back to back, each burst starting in either write phase, sizes
    // never falling within a burst
    for (int parity = 0; parity < 2; parity++) begin
      for (int length = 2; length <= 8; length++) begin
        for (int size_class = 0; size_class < 5; size_class++) begin
          sizes.delete();
          for (int i = 0; i < length; i++) begin
            case (size_class)
              0: sizes.push_back($urandom_range(64, 1));
              1: sizes.push_back($urandom_range(64, 42));
              2: sizes.push_back($urandom_range(24, 1));
              3: sizes.push_back($urandom_range(56, 42));
              default: sizes.push_back($urandom_range(200, 65));
            endcase
          end
          sizes.sort();
          while (send_queue.size() >= 8)
            @(posedge tx_clk);
          foreach (sizes[i]) begin
            p = packet_of_size(sizes[i]);
            if (size_class < 2) begin
              p.new_beat = 1'b1;
              p.start_at = $urandom_range(8 - (sizes[i] + 7) / 8);
            end
            if (i == 0) begin
              p.new_beat = 1'b1;
              p.idle_before = LATENCY_LIMIT + 8;
              p.parity = parity;
            end
            send(p);
          end
        end
      end
    end

    // Back to back at random sizes and alignments, short after long
    for (int i = 0; i < 200; i++) begin
      while (send_queue.size() >= 16)
        @(posedge tx_clk);
      p = packet_of_size(($urandom_range(99) < 70) ? $urandom_range(80, 1) : $urandom_range(1518, 81));
      if ($urandom_range(99) < 40)
        p.start_at = $urandom_range(7);
      send(p);
    end

    drain();
    $display("FIGURE latency_cycles %0d", max_own_latency);
    finish();
  endtask

  task automatic test_tunnels();
    tb_packet p;
    shape_t   shape;
    int       pick;

    latency_checked = 1'b1;
    in_ready_must_hold = 1'b1;
    start_up();
    for (int i = 0; i < 500; i++) begin
      while (send_queue.size() >= 16)
        @(posedge tx_clk);
      pick = $urandom_range(99);
      if (pick < 55) begin
        shape = tunnel_shape(($urandom_range(99) < 60) ? $urandom_range(200, 92) : $urandom_range(1600, 201));
      end else if (pick < 75) begin
        shape = plain_shape($urandom_range(99) < 60 ? $urandom_range(160, 62) : $urandom_range(1500, 161),
                            KIND_SCTP, $urandom_range(99) < 50);
      end else if (pick < 90) begin
        shape = plain_shape($urandom_range(400, 62), ($urandom_range(99) < 50) ? KIND_TCP : KIND_UDP, 1'b1);
      end else begin
        // Outer frames padded to the minimum
        shape = plain_shape(0, ($urandom_range(99) < 50) ? KIND_TCP : KIND_UDP, 1'b0);
        shape.pad_to = 60;
      end
      p = shaped_packet(shape);
      if ($urandom_range(99) < 40)
        p.start_at = $urandom_range(7);
      send(p);
    end
    finish();
  endtask

  // Configuration packets beside the packets that use the entry they write
  task automatic test_config();
    tb_packet  p;
    tb_packet  data_packets [3];
    bit [7:0]  choices [3][$];
    int        entry;
    int        pattern;
    bit [7:0]  value;
    shape_t    shape;

    latency_checked = 1'b1;
    start_up();

    // Entries 1 to 3 serve a UDP, a TCP and a tunneled packet. Each is
    // rewritten between values that change different fields.
    choices[0] = {8'h09, 8'h08, 8'h01, 8'h00, 8'h05, 8'h0D};
    choices[1] = {8'h05, 8'h04, 8'h01, 8'h00, 8'h09};
    choices[2] = {8'h59, 8'h19, 8'h18, 8'h51, 8'h99, 8'h00, 8'h09};

    for (int i = 0; i < 400; i++) begin
      while (send_queue.size() >= 16)
        @(posedge tx_clk);
      entry = $urandom_range(2);
      if ($urandom_range(99) < 20)
        value = $urandom & 8'hEF;
      else
        value = choices[entry][$urandom_range(choices[entry].size() - 1)];
      pattern = $urandom_range(5);

      for (int k = 0; k < 3; k++) begin
        case (k)
          0: shape = plain_shape($urandom_range(48, 42), KIND_UDP, 1'b0);
          1: shape = plain_shape($urandom_range(56, 54), KIND_TCP, 1'b0);
          default: shape = tunnel_shape($urandom_range(140, 92));
        endcase
        if (k < 2) begin
          shape.outer_vlans = 0;
          shape.outer_options = 0;
        end
        data_packets[k] = build_packet(shape);
        data_packets[k].descriptor[3:0] = 4'(k + 1);
      end

      case (pattern)
        // Data, the write in slot 1 of the same beat, then data
        0: begin
          data_packets[entry].new_beat = 1'b1;
          send(data_packets[entry]);
          send(config_packet(entry + 1, value, $urandom_range(8, 4)));
          p = build_packet(plain_shape(48, KIND_UDP, 1'b0));
          p.descriptor[3:0] = 4'(entry + 1);
          send(p);
        end
        // The write in slot 0, data in slot 1 of the same beat
        1: begin
          p = config_packet(entry + 1, value, $urandom_range(8, 4));
          p.new_beat = 1'b1;
          send(p);
          send(data_packets[entry]);
        end
        // Two writes of one entry in one beat
        2: begin
          p = config_packet(entry + 1, value, $urandom_range(16, 4));
          p.new_beat = 1'b1;
          send(p);
          send(config_packet(entry + 1, choices[entry][$urandom_range(choices[entry].size() - 1)],
                             $urandom_range(16, 4)));
          send(data_packets[entry]);
        end
        // A configuration packet shorter than 4 bytes writes nothing
        3: begin
          send(config_packet(entry + 1, value, $urandom_range(3, 1)));
          send(data_packets[entry]);
        end
        // A long data packet whose tail shares a beat with the write
        4: begin
          p = build_packet(plain_shape($urandom_range(200, 66), KIND_UDP, 1'b0));
          p.descriptor[3:0] = 4'(entry + 1);
          send(p);
          send(config_packet(entry + 1, value, $urandom_range(20, 4)));
          send(data_packets[entry]);
        end
        default: begin
          send(config_packet(entry + 1, value, $urandom_range(64, 4)));
          send(data_packets[entry]);
        end
      endcase
    end

    // Every entry written from either slot of a beat, beside a packet that
    // reads it, and read again in the next beat
    for (entry = 0; entry < 16; entry++) begin
      for (int slot = 0; slot < 2; slot++) begin
        wait_for_room(16);
        do
          value = choices[0][$urandom_range(choices[0].size() - 1)];
        while (value == bench_table[entry]);
        shape = plain_shape($urandom_range(56, 42), ($urandom_range(1) == 0) ? KIND_UDP : KIND_TCP, 1'b0);
        shape.outer_vlans = 0;
        shape.outer_options = 0;
        data_packets[0] = build_packet(shape);
        data_packets[0].descriptor[3:0] = 4'(entry);
        data_packets[1] = build_packet(shape);
        data_packets[1].descriptor[3:0] = 4'(entry);
        data_packets[1].new_beat = 1'b1;
        p = config_packet(entry, value, $urandom_range(8, 4));
        if (slot == 0) begin
          p.new_beat = 1'b1;
          send(p);
          send(data_packets[0]);
        end else begin
          data_packets[0].new_beat = 1'b1;
          send(data_packets[0]);
          send(p);
        end
        send(data_packets[1]);
        bench_table[entry] = value;
      end
    end

    drain();
    $display("config: writes in slot 0 %0d, in slot 1 %0d, two in one beat %0d", configs_slot0, configs_slot1,
             configs_same_beat);
    if (configs_slot0 == 0 || configs_slot1 == 0 || configs_same_beat == 0)
      fail("bench: a placement of configuration packets never happened");
    finish();
  endtask

  task automatic test_backpressure();
    start_up();
    ready_mode = READY_TOGGLE;
    fork
      feed_mixed(500, 1518, 10, 5, 15, 30);
      wait_cycles(1500);
    join
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    feed_mixed(300, 600, 10, 5, 15, 30);
    ready_percent = 85;
    feed_mixed(300, 9600, 10, 5, 15, 30);
    finish();
  endtask

  task automatic wait_for_room(int depth);
    while (send_queue.size() >= depth)
      @(posedge tx_clk);
  endtask

  // Sends p as the second packet of a beat, behind a packet from segment 0
  // that ends below p's start segment
  task automatic send_second(tb_packet p);
    tb_packet first;
    int       size;
    int       ip_end;

    size = $urandom_range(8 * p.start_at, 1);
    if (size >= 32 && $urandom_range(99) < 60) begin
      ip_end = $urandom_range(size, 32);
      first = bare_packet(2 * $urandom_range((ip_end - 32) / 2), 1'b0, 1'b0,
                          ($urandom_range(1) == 0) ? KIND_SCTP : KIND_UDP, ip_end, size - ip_end);
    end else begin
      first = raw_packet(size);
      first.descriptor[3:0] = 4'(entry_for(8'h00));
    end
    first.new_beat = 1'b1;
    first.start_at = 0;
    send(first);
    send(p);
  endtask

  function automatic int even_below(int limit);
    return 2 * $urandom_range(limit / 2);
  endfunction

  // Header bounds at every byte of a beat, in either slice
  task automatic test_lanes();
    tb_packet p;
    int       ip_end;
    int       start;
    int       trailer;
    int       kind;
    int       header;
    bit       ipv6;
    bit       options;

    latency_checked = 1'b1;
    start_up();

    // SCTP packets that start in slice 1, with the CRC's coverage ending at
    // every byte of the beat. Junk after the IP packet either stays in the
    // beat, so lane 1 finishes the packet, or runs on into the next one.
    for (start = 1; start < 8; start++) begin
      for (int position = 8 * start + 32; position <= 64; position++) begin
        for (int pass = 0; pass < 2; pass++) begin
          wait_for_room(16);
          ip_end = position - 8 * start;
          ipv6 = (ip_end >= 52) && ($urandom_range(99) < 40);
          trailer = (pass == 0) ? $urandom_range(64 - position) : $urandom_range(64 - position + 80, 64 - position + 1);
          p = bare_packet(even_below(ip_end - (ipv6 ? 52 : 32)), ipv6, 1'b0, KIND_SCTP, ip_end, trailer);
          p.start_at = start;
          send_second(p);
        end
      end
    end

    // SCTP packets in slice 0 whose coverage ends at every byte of a beat,
    // up to two beats after their start, with and without junk after it
    for (int position = 1; position <= 64; position++) begin
      for (int pass = 0; pass < 3; pass++) begin
        wait_for_room(16);
        start = $urandom_range(7);
        ip_end = 64 * pass + position - 8 * start;
        while (ip_end < 32)
          ip_end += 64;
        ipv6 = (ip_end >= 52) && ($urandom_range(99) < 40);
        options = (ip_end >= (ipv6 ? 60 : 40)) && ($urandom_range(99) < 25);
        header = (ipv6 ? 40 : 20) + (options ? 8 : 0);
        trailer = ($urandom_range(1) == 0) ? 0 : $urandom_range(90, 1);
        p = bare_packet(even_below(((ip_end > 232) ? 232 : ip_end) - header - 12), ipv6, options, KIND_SCTP, ip_end,
                        trailer);
        p.start_at = start;
        p.new_beat = 1'b1;
        send(p);
      end
    end

    // IPv4 headers at every even byte of a beat in slice 1, the packet
    // ending in the beat or running on
    for (start = 1; start < 8; start++) begin
      for (int lead = 0; lead <= 62; lead += 2) begin
        wait_for_room(16);
        kind = $urandom_range(2);
        options = $urandom_range(99) < 25;
        ip_end = lead + (options ? 28 : 20) + min_l4_header(kind) + $urandom_range(70);
        p = bare_packet(lead, 1'b0, options, kind, ip_end, $urandom_range(20));
        p.start_at = start;
        send_second(p);
      end
    end

    // The same with L3 one byte late, at every odd byte, which alone must
    // make the packet bad. The length word is still found, L4 moves to the
    // next even byte past the header, and a trailer byte keeps the IP end,
    // now also one byte late, inside the packet.
    for (start = 1; start < 8; start++) begin
      for (int lead = 0; lead <= 62; lead += 2) begin
        wait_for_room(16);
        kind = $urandom_range(2);
        ip_end = lead + 22 + min_l4_header(kind) + $urandom_range(70);
        p = bare_packet(lead, 1'b0, 1'b0, kind, ip_end, $urandom_range(20, 1));
        p.descriptor[15:8] = 8'(lead + 1);
        p.descriptor[23:16] = 8'(lead + 22);
        p.expect_bad = 1;
        p.start_at = start;
        send_second(p);
      end
    end
    finish();
  endtask

  // Bad offsets and lengths, one kind at a time
  localparam int BAD_KINDS = 14;

  function automatic tb_packet bad_packet(int kind);
    tb_packet p;
    shape_t   shape;
    int       l3;
    int       l4;
    int       inner_l3;
    int       length;

    case (kind)
      4:       shape = plain_shape($urandom_range(300, 80), KIND_TCP, 1'b0);
      5, 7:    shape = plain_shape($urandom_range(300, 80), KIND_TCP, 1'b1);
      9, 10, 11, 12, 13: begin
        shape = tunnel_shape($urandom_range(400, 140));
        shape.outer_kind = KIND_UDP;
        shape.inner_kind = KIND_TCP;
        shape.inner_ipv6 = (kind == 12);
        shape.inner_pad_to = 0;
        shape.inner_size = 40;
        if (kind == 10) begin
          shape.outer_ipv6 = 1'b0;
          shape.ipv4_sum = 1'b1;
        end
      end
      default: shape = plain_shape($urandom_range(300, 70), ($urandom_range(1) == 0) ? KIND_TCP : KIND_UDP, 1'b0);
    endcase
    p = build_packet(shape);
    p.expect_bad = 1;
    l3 = int'(p.descriptor[15:8]);
    l4 = int'(p.descriptor[23:16]);
    inner_l3 = int'(p.descriptor[31:24]);

    case (kind)
      // Odd outer L3 and L4
      0: p.descriptor[15:8] = 8'(l3 + 1);
      1: p.descriptor[23:16] = 8'(l4 + 1);
      // IPv4 length field past the packet's end
      2: begin
        while (p.data.size() > l3 + 3)
          void'(p.data.pop_back());
      end
      // IP end short of the L4 header
      3: set16(p.data, l3 + 2, l4 - l3 + 6);
      // L4 too close to L3, IPv4 and IPv6
      4: p.descriptor[23:16] = 8'(l3 + 18);
      5: p.descriptor[23:16] = 8'(l3 + 38);
      // IP end past the packet's end
      6: begin
        length = read16(p.data, l3 + 2);
        set16(p.data, l3 + 2, length + 2 * $urandom_range(4, 1));
      end
      // IPv6 length field past the packet's end
      7: begin
        while (p.data.size() > l3 + 5)
          void'(p.data.pop_back());
      end
      // IPv4 total length of zero
      8: set16(p.data, l3 + 2, 0);
      // Inner L3 too close to the outer L4
      9: p.descriptor[31:24] = 8'(l4 + 6);
      // Inner IP end past the outer IP end, both inside the packet
      10: begin
        length = read16(p.data, l3 + 2);
        set16(p.data, l3 + 2, length - 2);
        p.data.push_back(8'h00);
        p.data.push_back(8'h00);
        length = read16(p.data, inner_l3 + 2);
        set16(p.data, inner_l3 + 2, length + 2);
      end
      // Odd inner L4, inner IPv6 L4 too close to its L3
      11: p.descriptor[39:32] = 8'(int'(p.descriptor[39:32]) + 1);
      12: p.descriptor[39:32] = 8'(inner_l3 + 38);
      // A tunnel under an SCTP outer level
      13: shape.outer_kind = KIND_SCTP;
    endcase

    p.descriptor[3:0] = 4'(entry_for(profile_of(shape)));
    return p;
  endfunction

  task automatic test_errors();
    tb_packet p;
    int       sizes [$];

    latency_checked = 1'b1;
    start_up();

    for (int round = 0; round < 4; round++) begin
      for (int kind = 0; kind < BAD_KINDS; kind++) begin
        while (send_queue.size() >= 16)
          @(posedge tx_clk);
        p = mixed_packet($urandom_range(200, 42), 10, 5, 20);
        p.expect_bad = 0;
        send(p);
        p = bad_packet(kind);
        if ($urandom_range(99) < 50)
          p.start_at = $urandom_range(7);
        send(p);
      end

      // Just long enough, and too long
      sizes = {9600, 9601, 9607, 9608, 9700, 12000};
      foreach (sizes[i]) begin
        while (send_queue.size() >= 4)
          @(posedge tx_clk);
        p = packet_of_size(sizes[i]);
        p.expect_drop = (sizes[i] > MAX_PACKET_BYTES);
        p.start_at = $urandom_range(7);
        send(p);
        send(mixed_packet($urandom_range(128, 42), 10, 5, 20));
      end
    end

    // An oversize packet at every alignment, taken while Tx out still sends
    // a jumbo frame, and a packet starting in the beat that holds its tail
    for (int align = 0; align < 8; align++) begin
      while (send_queue.size() >= 4)
        @(posedge tx_clk);
      p = packet_of_size(9600);
      p.start_at = 7 - align;
      send(p);
      send(packet_of_size(100 + 4 * align));
      p = packet_of_size(9601);
      p.expect_drop = 1'b1;
      p.start_at = align;
      send(p);
      send(packet_of_size(70 + 8 * align));
    end

    // Bad packets sharing beats with good ones
    for (int i = 0; i < 80; i++) begin
      while (send_queue.size() >= 16)
        @(posedge tx_clk);
      send(mixed_packet($urandom_range(64, 42), 10, 5, 20));
      send(bad_packet($urandom_range(BAD_KINDS - 1)));
    end
    finish();
  endtask

  task automatic send_minimum_frames(int count);
    shape_t shape;
    repeat (count) begin
      while (send_queue.size() >= 16)
        @(posedge tx_clk);
      shape = plain_shape(60, ($urandom_range(1) == 0) ? KIND_TCP : KIND_UDP, 1'b0);
      shape.outer_vlans = 0;
      shape.outer_options = 0;
      send(shaped_packet(shape));
    end
  endtask

  task automatic test_buffer_full();
    tb_packet p;
    shape_t   shape;
    longint   stalled;

    start_up();
    drain();

    // A jumbo frame, 60-byte frames and one oversize packet, with Tx out
    // stopped until Tx in has been held off for a while
    ready_mode = READY_LOW;
    stalled = stalled_offers;
    shape = plain_shape(9600, KIND_TCP, 1'b0);
    shape.outer_vlans = 0;
    shape.outer_options = 0;
    send(shaped_packet(shape));
    fork
      begin
        send_minimum_frames(150);
        p = packet_of_size(9700);
        p.expect_drop = 1'b1;
        send(p);
        send_minimum_frames(350);
      end
      begin
        wait_cycles(900);
        if (stalled_offers - stalled < 200)
          fail("bench: Tx in was never held off while Tx out was stopped");
        $display("buffer_full: Tx in held off for %0d cycles with %0d beats taken", stalled_offers - stalled,
                 beats_taken);
        ready_mode = READY_HIGH;
      end
    join
    drain();

    // Ten idle cycles between the beats of some packets
    for (int i = 0; i < 40; i++) begin
      while (send_queue.size() > 2)
        @(posedge tx_clk);
      p = mixed_packet($urandom_range(700, 100), 10, 5, 15);
      p.beat_gap = 10;
      if ($urandom_range(1) == 0)
        p.idle_before = 10;
      send(p);
    end

    // Random gaps at Tx in, Tx out held off at random and then for a while
    valid_gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    feed_mixed(300, 1518, 10, 5, 15, 30);
    ready_mode = READY_LOW;
    fork
      feed_mixed(300, 300, 10, 5, 15, 30);
      begin
        wait_cycles(400);
        ready_mode = READY_RANDOM;
      end
    join
    finish();
  endtask

  function automatic tb_packet unconfigured_packet(int size);
    tb_packet p;
    p = build_packet(plain_shape(size, ($urandom_range(1) == 0) ? KIND_TCP : KIND_UDP, 1'b0));
    p.descriptor[3:0] = 4'($urandom_range(15));
    return p;
  endfunction

  task automatic test_tx_reset();
    int tries;

    start_up();

    // Long frames with bad and oversize ones, so that the counters are not 0
    for (int i = 0; i < 20; i++) begin
      while (send_queue.size() > 4)
        @(posedge tx_clk);
      send(mixed_packet($urandom_range(1518, 600), 0, 0, 0));
      if (i % 4 == 0)
        send(bad_packet($urandom_range(BAD_KINDS - 1)));
      if (i == 3) begin
        tb_packet p;
        p = packet_of_size(9650);
        p.expect_drop = 1'b1;
        send(p);
      end
    end

    // Cut a packet on each side, with a transfer offered at Tx in in the
    // middle of one packet and a beat waiting at Tx out in the middle of another
    tries = 0;
    forever begin
      @(posedge tx_clk);
      while (send_queue.size() < 4)
        send(mixed_packet($urandom_range(1518, 600), 0, 0, 0));
      #(period_ns * 0.3);
      if (receiving != null && offer_shown && offer.continues && tx_in_valid === 1'b1 && tx_out_valid === 1'b1
          && tx_out_bad_count != 0 && tx_out_drop_count != 0)
        break;
      tries++;
      if (tries > 5000)
        fail("bench: found no moment to cut packets on both sides");
    end
    tx_reset_now();
    send(unconfigured_packet($urandom_range(120, 42)));
    wait_cycles(5);
    tx_release_at(0.45);

    // The cut packet's tail goes first and is dropped. The cleared table
    // passes the next packets unchanged.
    for (int i = 0; i < 20; i++)
      send(unconfigured_packet($urandom_range(400, 42)));
    while (!tx_in_idle())
      @(posedge tx_clk);
    if (packets_cut_in == 0 || packets_cut_out == 0)
      fail("bench: the Tx reset cut no packet");
    if (accesses_at_release < 2)
      fail("bench: no transfer offered in the first cycle after a release");

    // New traffic writes the table again
    feed_mixed(200, 1518, 10, 5, 15, 30);
    for (int i = 0; i < 20; i++)
      send(bad_packet($urandom_range(BAD_KINDS - 1)));
    finish();
  endtask

  task automatic test_rx_reset();
    latency_checked = 1'b1;
    in_ready_must_hold = 1'b1;
    start_up();
    fork
      feed_workload(2400, 12);
      begin
        wait_cycles(400);
        rx_reset_at(0.3);
        repeat (5) @(posedge rx_clk);
        rx_release_at(0.45);
        wait_cycles(600);
        rx_reset_at(0.8);
        repeat (3) @(posedge rx_clk);
        rx_release_at(0.1);
      end
    join
    if (rx_sideband_gated < 8)
      fail("bench: rx_out_sideband was hardly ever gated");
    finish();
  endtask

  // Start

  initial begin
    tx_clk = 1'b0;
    rx_clk = 1'b0;
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0000;
    tx_in_valid = 1'b0;
    tx_out_ready = 1'b1;
    window_start = -1;
    window_end = -1;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":     seed = 101;
      "latency":      seed = 202;
      "tunnels":      seed = 303;
      "config":       seed = 404;
      "backpressure": seed = 505;
      "errors":       seed = 606;
      "buffer_full":  seed = 707;
      "tx_reset":     seed = 808;
      "rx_reset":     seed = 909;
      "lanes":        seed = 1010;
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    if (self_check() != 0)
      fail("the model fails its known answers");

    model = new;
    watchdog_ns = 60000.0;
    setup_done = 1'b1;

    fork
      run_tx_clock();
      run_rx_clock();
    join_none

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "tunnels":      test_tunnels();
      "config":       test_config();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "buffer_full":  test_buffer_full();
      "tx_reset":     test_tx_reset();
      "rx_reset":     test_rx_reset();
      "lanes":        test_lanes();
      default:        ;
    endcase
  end

endmodule
