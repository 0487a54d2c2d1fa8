// Tunnels carried in an outer TCP packet, checked against the model.
module cso_tcp_tunnel_tb;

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

  localparam real RX_PERIOD_NS = 1.0;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int  PACKETS_PER_ENTRY = 12;

  real    period_ns;
  int     seed = 1;
  longint cycle = 0;
  bit     checks_on = 0;
  cso_model model;

  function automatic void fail(string message);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Clocks
  initial begin
    tx_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) tx_clk = 1'b1;
      #(period_ns / 2.0) tx_clk = 1'b0;
    end
  end

  initial begin
    rx_clk = 1'b0;
    #0.237;
    forever begin
      #(RX_PERIOD_NS / 2.0) rx_clk = 1'b1;
      #(RX_PERIOD_NS / 2.0) rx_clk = 1'b0;
    end
  end

  always @(posedge tx_clk)
    cycle <= cycle + 1;

  // Packets
  class tunnel_packet;
    int          id;
    byte_queue_t data;
    byte_queue_t result;
    bit [63:0]   descriptor;
    bit [7:0]    profile;
    string       shape;
  endclass

  tunnel_packet expected [$];
  int           packets_in = 0;
  int           packets_out = 0;
  int           packets_changed = 0;
  int           overlapping = 0;
  int           by_inner_kind [4];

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
      default:   return 59;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_TCP:  return "TCP";
      KIND_UDP:  return "UDP";
      KIND_SCTP: return "SCTP";
      default:   return "no L4";
    endcase
  endfunction

  // Length fields are set once the packet is complete
  function automatic void put_ip(ref byte_queue_t data, input bit ipv6, int protocol);
    if (!ipv6) begin
      put8(data, 8'h45);
      put_random(data, 1);
      put16(data, 0);
      put_random(data, 4);
      put8(data, 64);
      put8(data, protocol);
      put_random(data, 10);
    end else begin
      put8(data, 8'h60);
      put_random(data, 3);
      put16(data, 0);
      put8(data, protocol);
      put8(data, 64);
      put_random(data, 32);
    end
  endfunction

  // Checksum fields carry whatever the DMA engine leaves there
  function automatic void put_l4(ref byte_queue_t data, input int kind);
    case (kind)
      KIND_TCP: begin
        put_random(data, 12);
        put8(data, 8'h50);
        put8(data, 8'h18);
        put_random(data, 6);
      end
      KIND_UDP: begin
        put_random(data, 4);
        put16(data, 0);
        put_random(data, 2);
      end
      KIND_SCTP: begin
        put_random(data, 12);
        put8(data, 0);
        put8(data, 3);
        put16(data, 0);
        put_random(data, 12);
      end
      default: ;
    endcase
  endfunction

  function automatic void set_ip_length(ref byte_queue_t data, input int l3, int ip_end, bit ipv6);
    if (ipv6)
      set16(data, l3 + 4, ip_end - l3 - 40);
    else
      set16(data, l3 + 2, ip_end - l3);
  endfunction

  // Profile of each table entry: entry bits [3:0] pick the outer and
  // inner IP versions and the inner L4, so every pair of versions meets
  // every inner kind
  function automatic bit [7:0] entry_profile(int entry);
    bit [7:0] value;
    value = 8'h00;
    value[1] = entry[0];
    value[0] = !entry[0] && ($urandom_range(1) == 1);
    value[3:2] = 2'(KIND_TCP);
    value[4] = 1'b1;
    value[5] = entry[1];
    value[7:6] = entry[3:2];
    return value;
  endfunction

  // An outer Ethernet, IP and TCP header, then the inner frame. Most
  // packets put a 16-byte shim and an inner Ethernet header between the
  // two levels. Some put the inner IP header 8 bytes into the outer TCP
  // header, where the outer checksum lies on inner header bytes.
  function automatic tunnel_packet build_packet(int entry, bit [7:0] profile);
    tunnel_packet p;
    byte_queue_t  data;
    bit           outer_ipv6;
    bit           inner_ipv6;
    int           inner_kind;
    int           l3;
    int           l4;
    int           inner_l3;
    int           inner_l4;
    int           inner_end;
    int           outer_end;
    int           payload;
    bit           overlap;

    outer_ipv6 = profile[1];
    inner_ipv6 = profile[5];
    inner_kind = int'(profile[7:6]);
    overlap = ($urandom_range(99) < 15);

    put_random(data, 12);
    if ($urandom_range(1) == 1) begin
      put16(data, 16'h8100);
      put_random(data, 2);
    end
    put16(data, outer_ipv6 ? 16'h86DD : 16'h0800);
    l3 = data.size();
    put_ip(data, outer_ipv6, 6);
    l4 = data.size();

    if (overlap) begin
      put_random(data, 8);
    end else begin
      put_l4(data, KIND_TCP);
      put_random(data, 16);
      put_random(data, 12);
      put16(data, inner_ipv6 ? 16'h86DD : 16'h0800);
    end
    inner_l3 = data.size();
    put_ip(data, inner_ipv6, protocol_number(inner_kind));
    inner_l4 = data.size();
    put_l4(data, inner_kind);

    payload = ($urandom_range(99) < 30) ? $urandom_range(40) : $urandom_range(1500, 41);
    put_random(data, payload);
    inner_end = data.size();
    set_ip_length(data, inner_l3, inner_end, inner_ipv6);
    if (inner_kind == KIND_UDP)
      set16(data, inner_l4 + 4, inner_end - inner_l4);

    put_random(data, $urandom_range(3));
    outer_end = data.size();
    set_ip_length(data, l3, outer_end, outer_ipv6);
    while (data.size() < 60)
      put8(data, 0);
    if ($urandom_range(99) < 20)
      put_random(data, $urandom_range(4, 1));

    p = new;
    p.id = packets_in;
    p.data = data;
    p.profile = profile;
    p.descriptor = {$urandom, $urandom};
    p.descriptor[3:0] = entry[3:0];
    p.descriptor[4] = 1'b0;
    p.descriptor[15:8] = l3[7:0];
    p.descriptor[23:16] = l4[7:0];
    p.descriptor[31:24] = inner_l3[7:0];
    p.descriptor[39:32] = inner_l4[7:0];
    p.shape = $sformatf("outer IPv%0d TCP, inner IPv%0d %s", outer_ipv6 ? 6 : 4, inner_ipv6 ? 6 : 4,
                        kind_name(inner_kind));
    if (profile[0])
      p.shape = {p.shape, ", IPv4 header sum"};
    if (overlap)
      p.shape = {p.shape, ", inner IP at outer L4 + 8"};
    if (overlap)
      overlapping++;
    by_inner_kind[inner_kind]++;
    return p;
  endfunction

  // Tx in, one packet at a time from segment 0
  task automatic send(byte_queue_t data, bit [63:0] descriptor);
    int offset;
    int count;

    offset = 0;
    while (offset < data.size()) begin
      tx_in_data = random512();
      tx_in_sop = 8'h00;
      tx_in_eop = 8'h00;
      tx_in_empty = $urandom;
      tx_in_desc = {$urandom, $urandom, $urandom, $urandom};
      if (offset == 0) begin
        tx_in_sop[0] = 1'b1;
        tx_in_desc[63:0] = descriptor;
      end
      for (int s = 0; s < 8 && offset < data.size(); s++) begin
        count = (data.size() - offset > 8) ? 8 : data.size() - offset;
        for (int k = 0; k < count; k++)
          tx_in_data[64*s + 8*k +: 8] = data[offset + k];
        offset += count;
        if (offset == data.size()) begin
          tx_in_eop[s] = 1'b1;
          tx_in_empty[3*s +: 3] = 3'(8 - count);
        end
      end
      tx_in_valid = 1'b1;
      do
        @(posedge tx_clk);
      while (tx_in_ready !== 1'b1);
      #(DRIVE_DELAY_NS);
      tx_in_valid = 1'b0;
    end
  endtask

  task automatic send_config(int entry, bit [7:0] value);
    byte_queue_t data;
    byte_queue_t result;
    bit [63:0]   descriptor;

    put8(data, {4'($urandom), 4'(entry)});
    put_random(data, 1);
    put8(data, value);
    put_random(data, 1);
    descriptor = {$urandom, $urandom};
    descriptor[4] = 1'b1;
    if (model.take(data, descriptor, result))
      fail("bench: the model let a configuration packet out");
    send(data, descriptor);
  endtask

  task automatic send_packet(tunnel_packet p);
    if (!model.take(p.data, p.descriptor, p.result))
      fail($sformatf("bench: the model dropped packet %0d", p.id));
    if (p.result != p.data)
      packets_changed++;
    expected.push_back(p);
    packets_in++;
    send(p.data, p.descriptor);
  endtask

  // Names the field that a byte of the packet lies in
  function automatic string field_at(tunnel_packet p, int offset);
    int l3;
    int l4;
    int inner_l4;
    int inner_field;

    l3 = int'(p.descriptor[15:8]);
    l4 = int'(p.descriptor[23:16]);
    inner_l4 = int'(p.descriptor[39:32]);
    case (int'(p.profile[7:6]))
      KIND_TCP:  inner_field = inner_l4 + 16;
      KIND_UDP:  inner_field = inner_l4 + 6;
      KIND_SCTP: inner_field = inner_l4 + 8;
      default:   inner_field = -1;
    endcase
    if (offset == l4 + 16 || offset == l4 + 17)
      return "outer TCP checksum";
    if (inner_field >= 0 && offset >= inner_field && offset < inner_field + ((p.profile[7:6] == 2'(KIND_SCTP)) ? 4 : 2))
      return "inner checksum or CRC";
    if (p.profile[0] && (offset == l3 + 10 || offset == l3 + 11))
      return "outer IPv4 header checksum";
    return "no checksum field";
  endfunction

  // Tx out
  tunnel_packet receiving;
  int           receive_offset;

  always @(posedge tx_clk) begin
    if (checks_on) begin
      if ($isunknown(tx_out_valid) || $isunknown(tx_in_ready))
        fail("unknown value on tx_out_valid or tx_in_ready");
      if (tx_out_valid && tx_out_ready)
        take_beat();
    end
  end

  function automatic void take_beat();
    int count;
    logic [7:0] seen;

    for (int s = 0; s < 8; s++) begin
      if (tx_out_sop[s]) begin
        if (receiving != null)
          fail($sformatf("Tx out: sop in segment %0d while packet %0d is open", s, receiving.id));
        if (expected.size() == 0)
          fail($sformatf("Tx out: packet starts in segment %0d, none expected", s));
        receiving = expected.pop_front();
        receive_offset = 0;
      end
      if (receiving == null)
        continue;
      count = tx_out_eop[s] ? 8 - int'(tx_out_empty[3*s +: 3]) : 8;
      if (receive_offset + count > receiving.result.size())
        fail($sformatf("Tx out: packet %0d of %0d bytes runs past its end", receiving.id, receiving.result.size()));
      if (tx_out_eop[s] && receive_offset + count != receiving.result.size())
        fail($sformatf("Tx out: packet %0d ends after %0d of %0d bytes", receiving.id, receive_offset + count,
                       receiving.result.size()));
      for (int k = 0; k < count; k++) begin
        seen = tx_out_data[64*s + 8*k +: 8];
        if (seen !== receiving.result[receive_offset + k])
          fail($sformatf("Tx out: packet %0d (%s) byte %0d in the %s is %02h, expected %02h", receiving.id,
                         receiving.shape, receive_offset + k, field_at(receiving, receive_offset + k), seen,
                         receiving.result[receive_offset + k]));
      end
      receive_offset += count;
      if (tx_out_eop[s]) begin
        packets_out++;
        receiving = null;
      end
    end
  endfunction

  // Run
  initial begin
    bit [7:0] profiles [16];
    int       entry;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new;

    tx_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0000;
    tx_in_valid = 1'b0;
    tx_in_data = '0;
    tx_in_sop = 8'h00;
    tx_in_eop = 8'h00;
    tx_in_empty = '0;
    tx_in_desc = '0;
    tx_out_ready = 1'b1;
    rx_in_data = '0;
    rx_in_sideband = '0;

    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: still running after %0.0f ns, %0d of %0d packets out", WATCHDOG_NS,
                       packets_out, packets_in));
      end
    join_none

    repeat (4) @(posedge tx_clk);
    #(DRIVE_DELAY_NS);
    tx_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (4) @(posedge tx_clk);
    #(DRIVE_DELAY_NS);
    checks_on = 1'b1;

    // Table
    for (int i = 0; i < 16; i++) begin
      profiles[i] = entry_profile(i);
      send_config(i, profiles[i]);
    end

    // Packets
    for (int i = 0; i < 16 * PACKETS_PER_ENTRY; i++) begin
      entry = (i < 16) ? i : $urandom_range(15);
      send_packet(build_packet(entry, profiles[entry]));
    end

    while (expected.size() > 0 || receiving != null)
      @(posedge tx_clk);
    repeat (10) @(posedge tx_clk);
    if (tx_out_bad_count !== model.bad_count[15:0])
      fail($sformatf("tx_out_bad_count is %0d, expected %0d", tx_out_bad_count, model.bad_count[15:0]));
    if (tx_out_drop_count !== 16'd0)
      fail($sformatf("tx_out_drop_count is %0d, expected 0", tx_out_drop_count));
    if (model.bad_count != 0)
      fail($sformatf("bench: the model found %0d packets bad", model.bad_count));

    $display("tcp_tunnels: %0d packets in, %0d out, %0d changed, %0d with the inner IP header in the outer TCP header",
             packets_in, packets_out, packets_changed, overlapping);
    $display("tcp_tunnels: inner TCP %0d, UDP %0d, SCTP %0d, no L4 %0d", by_inner_kind[KIND_TCP],
             by_inner_kind[KIND_UDP], by_inner_kind[KIND_SCTP], by_inner_kind[KIND_NONE]);
    $display("BENCH PASS");
    $finish;
  end

endmodule
