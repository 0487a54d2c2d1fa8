diff -ruN a/rtl/cso_pkg.sv b/rtl/cso_pkg.sv
--- a/rtl/cso_pkg.sv
+++ b/rtl/cso_pkg.sv
@@ -6,7 +6,7 @@
   localparam int BEAT_ADDR_BITS = 9;
   localparam int SEQ_BITS = 8;
   localparam int POS_BITS = 14;
-  localparam int MAX_PACKET_BYTES = 9600;
+  localparam int MAX_PACKET_BYTES = 9216;
 
   // Store record, 128 bits, written once when its packet completes
   localparam int RECORD_BITS = 128;
diff -ruN a/tb/cso_model_pkg.sv b/tb/cso_model_pkg.sv
--- a/tb/cso_model_pkg.sv
+++ b/tb/cso_model_pkg.sv
@@ -6,7 +6,7 @@
 
   typedef byte unsigned byte_queue_t[$];
 
-  localparam int MAX_PACKET_BYTES = 9600;
+  localparam int MAX_PACKET_BYTES = 9216;
 
   localparam int KIND_NONE = 0;
   localparam int KIND_TCP  = 1;
diff -ruN a/tb/cso_tb.sv b/tb/cso_tb.sv
--- a/tb/cso_tb.sv
+++ b/tb/cso_tb.sv
@@ -180,6 +180,16 @@
     int          start_seg = 0;
     int          epoch = -1;
     int          built_epoch = 0;
+    int          beats_in = 0;
+  endclass
+
+  // A packet that the model dropped, kept until the packet after it leaves
+  // Tx out, so that it is recognised if it comes out
+  class dropped_packet;
+    int          id;
+    int          size;
+    int          start_seg;
+    byte_queue_t head;
   endclass
 
   class expected_packet;
@@ -190,6 +200,8 @@
     longint      in_cycle;
     bit          bad;
     int unsigned drops_before;
+    string       last_drop;
+    dropped_packet dropped_ahead [$];
   endclass
 
   typedef struct {
@@ -218,6 +230,9 @@
   bit [7:0]    bench_table [16] = '{default: 8'h00};
   int          next_victim = 1;
 
+  // Entries that packets built but not yet sent rely on, never rewritten
+  bit [15:0]   pinned_entries = 16'h0000;
+
   function automatic tb_packet new_packet();
     tb_packet p;
     p = new;
@@ -463,8 +478,10 @@
     foreach (bench_table[i])
       if (bench_table[i] == value)
         return i;
-    index = next_victim;
-    next_victim = (next_victim == 15) ? 1 : next_victim + 1;
+    do begin
+      index = next_victim;
+      next_victim = (next_victim == 15) ? 1 : next_victim + 1;
+    end while (pinned_entries[index]);
     send(config_packet(index, value, $urandom_range(12, 4)));
     bench_table[index] = value;
     return index;
@@ -616,7 +633,7 @@
     if (pick < 550) return $urandom_range(600, 129);
     if (pick < 850) return $urandom_range(1518, 601);
     if (pick < 950) return $urandom_range(4000, 1519);
-    return $urandom_range(9600, 9000);
+    return $urandom_range(MAX_PACKET_BYTES, 9000);
   endfunction
 
   // 42 to 56 bytes: six or seven segments
@@ -678,6 +695,7 @@
   realtime  window_start_time = 0;
   realtime  window_end_time = 0;
   longint   stalled_offers = 0;
+  longint   oversize_stalls = 0;
 
   int       packets_in = 0;
   int       packets_changed = 0;
@@ -794,6 +812,25 @@
 
   expected_packet expected [$];
 
+  // Drops since the last packet that the model passed, the last drop, and
+  // the last few packets taken, for failure messages
+  dropped_packet  dropped_since [$];
+  string          last_drop = "none";
+  string          recent_in [$];
+  string          last_jumbo_passed = "none";
+
+  function automatic string describe(tb_packet p);
+    return $sformatf("packet %0d of %0d bytes", p.id, p.data.size());
+  endfunction
+
+  function automatic string recent_packets();
+    string text;
+    text = "";
+    foreach (recent_in[i])
+      text = {text, (i == 0) ? "" : ", ", recent_in[i]};
+    return text;
+  endfunction
+
   function automatic string show_bytes(byte_queue_t data);
     string text;
     text = "";
@@ -835,6 +872,9 @@
     drop_before = model.drop_count;
 
     if (model.take(p.data, p.descriptor, result)) begin
+      recent_in.push_back({describe(p), ", passes"});
+      if (p.data.size() > 1518)
+        last_jumbo_passed = describe(p);
       if (model.bad_count == bad_before) begin
         problem = receiver_check(result, p.descriptor, profile);
         if (problem != "")
@@ -851,8 +891,24 @@
       e.in_cycle = cycle;
       e.bad = (model.bad_count != bad_before);
       e.drops_before = model.drop_count;
+      e.last_drop = last_drop;
+      e.dropped_ahead = dropped_since;
+      dropped_since.delete();
       expected.push_back(e);
+    end else if (model.drop_count != drop_before) begin
+      dropped_packet d;
+      d = new;
+      d.id = p.id;
+      d.size = p.data.size();
+      d.start_seg = p.start_seg;
+      for (int k = 0; k < 8 && k < p.data.size(); k++)
+        d.head.push_back(p.data[k]);
+      dropped_since.push_back(d);
+      last_drop = describe(p);
+      recent_in.push_back({describe(p), ", dropped"});
     end
+    while (recent_in.size() > 4)
+      void'(recent_in.pop_front());
 
     // A packet built before a Tx reset was meant for the old table
     if (p.built_epoch != epoch)
@@ -864,6 +920,33 @@
       fail($sformatf("bench: packet %0d was meant to be dropped", p.id));
   endfunction
 
+  // Where long packets lay at Tx in, by size * 100 + 10 * placement +
+  // segment. Placement 0 is a last beat ending at the segment, 1 the same
+  // with a packet starting after it in that beat, 2 a first beat starting
+  // at the segment behind the end of another packet.
+  bit long_placements [int];
+
+  function automatic void note_long_placements(beat_t b);
+    tb_packet p;
+    int       last_seg;
+    if (b.continues && b.end_count > 0) begin
+      p = in_flight[b.packet_ids[0]];
+      if (p.data.size() >= MAX_PACKET_BYTES) begin
+        last_seg = 0;
+        while (!b.eop[last_seg])
+          last_seg++;
+        long_placements[p.data.size() * 100 + last_seg] = 1'b1;
+        if (b.start_count > 0)
+          long_placements[p.data.size() * 100 + 10 + last_seg] = 1'b1;
+      end
+    end
+    if (b.packet_count == 2) begin
+      p = in_flight[b.packet_ids[1]];
+      if (p.data.size() >= MAX_PACKET_BYTES)
+        long_placements[p.data.size() * 100 + 20 + p.start_seg] = 1'b1;
+    end
+  endfunction
+
   function automatic void beat_taken(beat_t b);
     beats_taken++;
     if (b.end_count == 2)
@@ -872,6 +955,9 @@
       window_beats++;
     for (int i = 0; i < b.start_count; i++)
       in_flight[b.starts[i]].epoch = epoch;
+    for (int i = 0; i < b.packet_count; i++)
+      in_flight[b.packet_ids[i]].beats_in++;
+    note_long_placements(b);
     note_shared_configs(b);
     for (int i = 0; i < b.end_count; i++) begin
       packet_ended(in_flight[b.ends[i]]);
@@ -903,6 +989,8 @@
         offer_shown = 1'b0;
       end else if (tx_in_valid === 1'b1) begin
         stalled_offers++;
+        if (offer.continues && in_flight[offer.packet_ids[0]].data.size() > MAX_PACKET_BYTES)
+          oversize_stalls++;
       end
 
       if (!offer_built && build_beat(offer)) begin
@@ -975,6 +1063,7 @@
   int             packets_out = 0;
   int             beats_out = 0;
   int             packets_cut_out = 0;
+  int             largest_out = 0;
   int             max_latency = 0;
   int             max_own_latency = 0;
   longint         last_out_cycle = -1000;
@@ -984,12 +1073,14 @@
   typedef struct {
     longint      at;
     int unsigned drops;
+    string       last_drop;
   } drop_mark_t;
 
   longint         bad_leaving [$];
   drop_mark_t     drops_leaving [$];
   int unsigned    bad_due = 0;
   int unsigned    drops_due = 0;
+  string          drops_due_last = "none";
 
   bit             held = 0;
   bit             held_open = 0;
@@ -1038,6 +1129,32 @@
                        i, tx_out_data[8*i +: 8], held_data[8*i +: 8]));
   endfunction
 
+  // Whether segment s of the Tx out beat starts with these bytes
+  function automatic bit segment_starts_with(int s, byte_queue_t data);
+    for (int k = 0; k < 8 && k < data.size(); k++)
+      if (tx_out_data[64*s + 8*k +: 8] !== data[k])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A packet starting on Tx out must be the next one expected. Before the
+  // usual checks, look for a dropped packet that came out, or for an
+  // expected packet that was skipped.
+  function automatic void check_packet_start(int s);
+    dropped_packet candidates [$];
+    candidates = (expected.size() > 0) ? expected[0].dropped_ahead : dropped_since;
+    foreach (candidates[i])
+      if (candidates[i].start_seg == s && segment_starts_with(s, candidates[i].head))
+        fail($sformatf("Tx out: packet %0d of %0d bytes came out in segment %0d, but a packet longer than %0d bytes must be dropped",
+                       candidates[i].id, candidates[i].size, s, MAX_PACKET_BYTES));
+    if (expected.size() < 2 || (expected[0].start_seg == s && segment_starts_with(s, expected[0].data)))
+      return;
+    for (int j = 1; j < expected.size(); j++)
+      if (expected[j].start_seg == s && segment_starts_with(s, expected[j].data))
+        fail($sformatf("Tx out: packet %0d of %0d bytes never came out, packet %0d of %0d bytes came out in its place",
+                       expected[0].id, expected[0].data.size(), expected[j].id, expected[j].data.size()));
+  endfunction
+
   function automatic void take_output_beat();
     int   packets;
     bit   any;
@@ -1051,12 +1168,13 @@
       if (tx_out_sop[s]) begin
         if (receiving != null)
           fail($sformatf("Tx out: sop in segment %0d while packet %0d is open", s, receiving.id));
+        check_packet_start(s);
         if (expected.size() == 0)
           fail($sformatf("Tx out: packet starts in segment %0d, none expected", s));
         receiving = expected.pop_front();
         receive_offset = 0;
         packets++;
-        drops_leaving.push_back('{cycle, receiving.drops_before});
+        drops_leaving.push_back('{cycle, receiving.drops_before, receiving.last_drop});
         if (s != receiving.start_seg)
           fail($sformatf("Tx out: packet %0d starts in segment %0d, came in at segment %0d",
                          receiving.id, s, receiving.start_seg));
@@ -1095,6 +1213,8 @@
       receive_offset += count;
       if (tx_out_eop[s]) begin
         packets_out++;
+        if (receiving.data.size() == MAX_PACKET_BYTES)
+          largest_out++;
         last_out_cycle = cycle;
         if (receiving.bad)
           bad_leaving.push_back(cycle);
@@ -1120,7 +1240,11 @@
       end else if (tx_out_ready && (expected.size() > 0 || receiving != null)) begin
         ready_cycles_without_output++;
         if (ready_cycles_without_output > 2000)
-          fail("Tx out: no beat for 2000 cycles with packets expected");
+          fail($sformatf("Tx out: no beat for 2000 cycles while %0s is expected",
+                         (receiving != null) ? $sformatf("the rest of packet %0d of %0d bytes", receiving.id,
+                                                         receiving.data.size())
+                                             : $sformatf("packet %0d of %0d bytes", expected[0].id,
+                                                         expected[0].data.size())));
       end
       held = tx_out_valid && !tx_out_ready;
       held_open = (receiving != null);
@@ -1152,7 +1276,8 @@
   // the packet after it. Differences are taken modulo 65,536 like the counts.
   localparam int COUNT_SLACK = 4;
 
-  function automatic void check_count(string name, logic [15:0] seen, int unsigned due, int unsigned taken);
+  function automatic void check_count(string name, logic [15:0] seen, int unsigned due, int unsigned taken,
+                                      string behind_note, string ahead_note);
     logic [15:0] ahead;
     logic [15:0] room;
     if ($isunknown(seen))
@@ -1160,7 +1285,8 @@
     ahead = seen - due[15:0];
     room = taken[15:0] - due[15:0];
     if (ahead > room)
-      fail($sformatf("%s is %0d, expected %0d to %0d", name, seen, due[15:0], taken[15:0]));
+      fail($sformatf("%s is %0d, expected %0d to %0d (%0s)", name, seen, due[15:0], taken[15:0],
+                     (ahead[15]) ? behind_note : ahead_note));
   endfunction
 
   always @(posedge tx_clk) begin
@@ -1171,10 +1297,15 @@
       end
       while (drops_leaving.size() > 0 && drops_leaving[0].at + COUNT_SLACK <= cycle) begin
         drops_due = drops_leaving[0].drops;
+        drops_due_last = drops_leaving[0].last_drop;
         void'(drops_leaving.pop_front());
       end
-      check_count("tx_out_bad_count", tx_out_bad_count, bad_due, model.bad_count);
-      check_count("tx_out_drop_count", tx_out_drop_count, drops_due, model.drop_count);
+      check_count("tx_out_bad_count", tx_out_bad_count, bad_due, model.bad_count, "a bad packet that left is not counted",
+                  {"more than the bad packets taken in, last in: ", recent_packets()});
+      check_count("tx_out_drop_count", tx_out_drop_count, drops_due, model.drop_count,
+                  {"a drop is not counted, the last due is ", drops_due_last},
+                  {"more than the packets dropped, the last jumbo frame that must pass is ", last_jumbo_passed,
+                   ", last in: ", recent_packets()});
     end
   end
 
@@ -1250,6 +1381,10 @@
       bench_table[i] = 8'h00;
     next_victim = 1;
     expected.delete();
+    dropped_since.delete();
+    last_drop = "none";
+    recent_in.delete();
+    last_jumbo_passed = "none";
     if (receiving != null) begin
       packets_cut_out++;
       receiving = null;
@@ -1260,6 +1395,7 @@
     drops_leaving.delete();
     bad_due = 0;
     drops_due = 0;
+    drops_due_last = "none";
     tx_rst_n = 1'b0;
     #0.005;
     if (checks_on && (tx_in_ready !== 1'b0 || tx_out_valid !== 1'b0 || tx_out_abort !== 1'b1))
@@ -1319,7 +1455,8 @@
     if (tx_out_bad_count !== model.bad_count[15:0])
       fail($sformatf("tx_out_bad_count is %0d, expected %0d", tx_out_bad_count, model.bad_count[15:0]));
     if (tx_out_drop_count !== model.drop_count[15:0])
-      fail($sformatf("tx_out_drop_count is %0d, expected %0d", tx_out_drop_count, model.drop_count[15:0]));
+      fail($sformatf("tx_out_drop_count is %0d, expected %0d (last drop: %0s)", tx_out_drop_count,
+                     model.drop_count[15:0], last_drop));
   endtask
 
   task automatic finish();
@@ -1404,7 +1541,7 @@
     // Isolated, every size up to 136 bytes and a few long ones
     for (int size = 1; size <= 136; size++)
       sizes.push_back(size);
-    sizes = {sizes, 191, 192, 193, 255, 256, 257, 511, 512, 513, 1499, 1500, 1518, 9600};
+    sizes = {sizes, 191, 192, 193, 255, 256, 257, 511, 512, 513, 1499, 1500, 1518, MAX_PACKET_BYTES};
     n = 0;
     previous_beats = 1;
     foreach (sizes[i]) begin
@@ -1643,7 +1780,7 @@
     ready_percent = 50;
     feed_mixed(300, 600, 10, 5, 15, 30);
     ready_percent = 85;
-    feed_mixed(300, 9600, 10, 5, 15, 30);
+    feed_mixed(300, MAX_PACKET_BYTES, 10, 5, 15, 30);
     finish();
   endtask
 
@@ -1867,7 +2004,7 @@
       end
 
       // Just long enough, and too long
-      sizes = {9600, 9601, 9607, 9608, 9700, 12000};
+      sizes = {9216, 9217, 9223, 9224, 9600, 12000};
       foreach (sizes[i]) begin
         while (send_queue.size() >= 4)
           @(posedge tx_clk);
@@ -1884,11 +2021,11 @@
     for (int align = 0; align < 8; align++) begin
       while (send_queue.size() >= 4)
         @(posedge tx_clk);
-      p = packet_of_size(9600);
+      p = packet_of_size(MAX_PACKET_BYTES);
       p.start_at = 7 - align;
       send(p);
       send(packet_of_size(100 + 4 * align));
-      p = packet_of_size(9601);
+      p = packet_of_size(MAX_PACKET_BYTES + 1);
       p.expect_drop = 1'b1;
       p.start_at = align;
       send(p);
@@ -1929,7 +2066,7 @@
     // stopped until Tx in has been held off for a while
     ready_mode = READY_LOW;
     stalled = stalled_offers;
-    shape = plain_shape(9600, KIND_TCP, 1'b0);
+    shape = plain_shape(MAX_PACKET_BYTES, KIND_TCP, 1'b0);
     shape.outer_vlans = 0;
     shape.outer_options = 0;
     send(shaped_packet(shape));
@@ -2044,6 +2181,297 @@
     finish();
   endtask
 
+  // Largest packet. Packets of 9,216 bytes pass, longer ones are dropped
+  // whole and counted once. Each size ends at every segment of its last
+  // beat, and shares its first or its last beat with a short packet.
+  int largest_sent = 0;
+  int drops_planned = 0;
+
+  // One long packet between two short ones. With shared_start it starts in
+  // slice 1 behind a short packet that ends in the same beat, else it opens
+  // its beat. With shared_end the next packet starts right after it in its
+  // last beat, else it opens the next beat.
+  task automatic send_long(int size, int start, bit shared_start, bit shared_end);
+    tb_packet previous;
+    tb_packet p;
+    tb_packet following;
+    int       last_seg;
+    int       room;
+
+    wait_for_room(4);
+    last_seg = (start + (size + 7) / 8 - 1) % 8;
+    room = 8 * (7 - last_seg);
+    if (shared_end && room == 0)
+      fail($sformatf("bench: a packet of %0d bytes from segment %0d fills its last beat, so none can follow it there",
+                     size, start));
+    if (shared_start) begin
+      previous = packet_of_size($urandom_range(8 * start, 1));
+      previous.start_at = 0;
+    end else begin
+      previous = packet_of_size($urandom_range(200, 42));
+      previous.start_at = $urandom_range(7);
+    end
+    previous.new_beat = 1'b1;
+    pinned_entries[previous.descriptor[3:0]] = 1'b1;
+
+    // The three are built before any is sent, so that the configuration
+    // packets they need go ahead of all three
+    p = packet_of_size(size);
+    if (p.data.size() != size)
+      fail($sformatf("bench: built %0d bytes for a packet of %0d bytes", p.data.size(), size));
+    p.start_at = start;
+    p.new_beat = !shared_start;
+    p.expect_drop = (size > MAX_PACKET_BYTES);
+    pinned_entries[p.descriptor[3:0]] = 1'b1;
+
+    if (shared_end && $urandom_range(1) == 0)
+      following = packet_of_size($urandom_range(room, 1));
+    else
+      following = packet_of_size($urandom_range(room + 120, room + 1));
+    if (!shared_end) begin
+      following.new_beat = 1'b1;
+      following.start_at = $urandom_range(7);
+    end
+
+    send(previous);
+    send(p);
+    send(following);
+    pinned_entries = 16'h0000;
+    if (size > MAX_PACKET_BYTES)
+      drops_planned++;
+    else
+      largest_sent++;
+  endtask
+
+  // Each size from every start segment, ending at every segment
+  task automatic send_placements(int sizes [$]);
+    int last_seg;
+    foreach (sizes[i]) begin
+      for (int start = 0; start < 8; start++) begin
+        last_seg = (start + (sizes[i] + 7) / 8 - 1) % 8;
+        if (start > 0)
+          send_long(sizes[i], start, 1'b1, 1'b0);
+        if (last_seg < 7)
+          send_long(sizes[i], start, 1'b0, 1'b1);
+        if (start == 0 && last_seg == 7)
+          send_long(sizes[i], start, 1'b0, 1'b0);
+      end
+    end
+  endtask
+
+  task automatic check_long_counts();
+    if (model.drop_count != drops_planned)
+      fail($sformatf("bench: the model dropped %0d packets of 9217 to 9600 bytes, %0d were sent", model.drop_count,
+                     drops_planned));
+    if (tx_out_drop_count !== drops_planned[15:0])
+      fail($sformatf("tx_out_drop_count is %0d after %0d packets of 9217 to 9600 bytes (last drop: %0s)",
+                     tx_out_drop_count, drops_planned, last_drop));
+    if (largest_out != largest_sent)
+      fail($sformatf("%0d of %0d packets of 9216 bytes came out", largest_out, largest_sent));
+    $display("%s: %0d packets of 9216 bytes out, %0d longer ones dropped and counted", test_name, largest_out,
+             tx_out_drop_count);
+  endtask
+
+  // After a Tx reset that cut the packet: its tail is dropped uncounted,
+  // the counters start again from 0, a packet of 9,216 bytes passes and
+  // one of 9,217 bytes is dropped and counted once
+  task automatic check_after_cut(tb_packet cut, string where);
+    largest_sent = 0;
+    largest_out = 0;
+    drops_planned = 0;
+    send_long(MAX_PACKET_BYTES, $urandom_range(1, 7), 1'b0, 1'b1);
+    send_long(MAX_PACKET_BYTES + 1, $urandom_range(1, 7), 1'b1, 1'b0);
+    drain();
+    if (cut.epoch == epoch)
+      fail($sformatf("bench: the Tx reset did not cut packet %0d of %0d bytes", cut.id, cut.data.size()));
+    if (tx_out_drop_count !== 16'd1 || model.drop_count != 1)
+      fail($sformatf("tx_out_drop_count is %0d, expected 1 (a packet of 9217 bytes), after a Tx reset cut a packet of %0d bytes %0s",
+                     tx_out_drop_count, cut.data.size(), where));
+    if (largest_out != 1)
+      fail($sformatf("the packet of 9216 bytes sent after a Tx reset did not come out"));
+  endtask
+
+  // Segments of p taken at Tx in so far
+  function automatic int segments_in(tb_packet p);
+    return 8 * p.beats_in - p.start_seg;
+  endfunction
+
+  task automatic test_largest_packet();
+    tb_packet p;
+    int       sizes [$];
+    int       cut_segments [2];
+    int       cut_at;
+    int       key;
+
+    latency_checked = 1'b1;
+    in_ready_must_hold = 1'b1;
+    start_up();
+
+    // The first packet over the limit is one of 9,217 bytes, right after
+    // the packets of 9,216
+    sizes = {9216, 9217, 9223, 9224, 9600};
+    send_placements(sizes);
+    drain();
+
+    foreach (sizes[i])
+      for (int seg = 0; seg < 8; seg++) begin
+        key = sizes[i] * 100 + seg;
+        if (!long_placements.exists(key))
+          fail($sformatf("bench: no packet of %0d bytes ended in segment %0d", sizes[i], seg));
+        if (seg < 7 && !long_placements.exists(key + 10))
+          fail($sformatf("bench: no packet of %0d bytes ended in segment %0d with a packet after it", sizes[i], seg));
+        if (seg > 0 && !long_placements.exists(key + 20))
+          fail($sformatf("bench: no packet of %0d bytes started in segment %0d behind another packet", sizes[i], seg));
+      end
+    check_long_counts();
+
+    // A Tx reset in the middle of a 9,600-byte packet, once with fewer
+    // segments taken than the limit and once with more
+    in_ready_must_hold = 1'b0;
+    cut_segments = '{1120, 1168};
+    foreach (cut_segments[c]) begin
+      p = packet_of_size(9600);
+      p.new_beat = 1'b1;
+      p.start_at = 0;
+      send(p);
+      forever begin
+        @(posedge tx_clk);
+        #(period_ns * 0.3);
+        if (segments_in(p) >= cut_segments[c] && offer_shown && offer.continues && tx_in_valid === 1'b1)
+          break;
+        if (segments_in(p) > cut_segments[c] + 16)
+          fail("bench: found no moment to cut the 9600-byte packet");
+      end
+      cut_at = segments_in(p);
+      tx_reset_now();
+      wait_cycles(5);
+      tx_release_at(0.45);
+      check_after_cut(p, $sformatf("at %0d segments", cut_at));
+      if (packets_cut_in != c + 1)
+        fail($sformatf("bench: the Tx reset did not cut packet %0d of 9600 bytes", p.id));
+    end
+
+    send_minimum_frames(20);
+    finish();
+  endtask
+
+  // Oversize packets while Tx out holds off. The sizes on either side of
+  // the limit go at every placement with ready toggling, the longer ones
+  // with ready at random, and then Tx out stops until Tx in stalls inside
+  // an oversize packet.
+  task automatic test_largest_backpressure();
+    int     sizes [$];
+    longint stalls_before;
+
+    start_up();
+    drain();
+
+    ready_mode = READY_TOGGLE;
+    sizes = {9216, 9217};
+    send_placements(sizes);
+    ready_mode = READY_RANDOM;
+    ready_percent = 40;
+    sizes = {9216, 9223, 9224, 9600};
+    send_placements(sizes);
+    drain();
+    $display("largest_backpressure: Tx in held off for %0d cycles, %0d of them inside oversize packets",
+             stalled_offers, oversize_stalls);
+
+    // Two jumbo frames and the stored part of a dropped packet take 432 of
+    // the buffer's 510 beats, so the 9,600-byte packet behind them stalls
+    // before its limit and is dropped once Tx out drains
+    ready_mode = READY_LOW;
+    stalls_before = oversize_stalls;
+    fork
+      begin
+        send_long(MAX_PACKET_BYTES, 0, 1'b0, 1'b0);
+        send_long(MAX_PACKET_BYTES + 1, 0, 1'b0, 1'b0);
+        send_long(MAX_PACKET_BYTES, 0, 1'b0, 1'b0);
+        send_long(9600, $urandom_range(1, 7), 1'b1, 1'b1);
+        send_long(MAX_PACKET_BYTES, $urandom_range(1, 7), 1'b0, 1'b1);
+      end
+      begin
+        for (int i = 0; i < 2000 && oversize_stalls - stalls_before < 200; i++)
+          @(posedge tx_clk);
+        if (oversize_stalls - stalls_before < 200)
+          fail("bench: Tx in never stalled inside an oversize packet while Tx out was stopped");
+        ready_mode = READY_RANDOM;
+        ready_percent = 50;
+      end
+    join
+    drain();
+    check_long_counts();
+    finish();
+  endtask
+
+  // Tx resets near the limit. Two cut a packet at exactly 1,152 segments
+  // with the beat holding segment 1,153 offered at Tx in, one of them while
+  // Tx out is stopped in the middle of a 9,216-byte packet. The third cuts
+  // a 9,600-byte packet while it is being dropped, with Tx out toggling in
+  // the middle of a 9,216-byte packet and a beat held there.
+  task automatic test_largest_tx_reset();
+    tb_packet ahead;
+    tb_packet p;
+    int       cut_sizes [3];
+    int       cut_first [3];
+    int       cut_last [3];
+    int       cut_at;
+    int       cut_out;
+
+    start_up();
+    drain();
+    cut_sizes = '{MAX_PACKET_BYTES + 1, 9600, 9600};
+    cut_first = '{1152, 1152, 1160};
+    cut_last = '{1152, 1152, 1192};
+
+    for (int c = 0; c < 3; c++) begin
+      ready_mode = (c == 2) ? READY_TOGGLE : READY_HIGH;
+      ahead = null;
+      if (c > 0) begin
+        ahead = packet_of_size(MAX_PACKET_BYTES);
+        ahead.new_beat = 1'b1;
+        ahead.start_at = 0;
+        send(ahead);
+      end
+      p = packet_of_size(cut_sizes[c]);
+      p.new_beat = 1'b1;
+      p.start_at = 0;
+      send(p);
+
+      forever begin
+        @(posedge tx_clk);
+        #(period_ns * 0.3);
+        if (c == 1 && receiving != null && receiving.id == ahead.id && receive_offset >= MAX_PACKET_BYTES / 2)
+          ready_mode = READY_LOW;
+        if (segments_in(p) >= cut_first[c] && offer_shown && offer.continues && tx_in_valid === 1'b1
+            && (ahead == null || (receiving != null && receiving.id == ahead.id && tx_out_valid === 1'b1
+                                && tx_out_ready === 1'b0)))
+          break;
+        if (segments_in(p) > cut_last[c])
+          fail($sformatf("bench: found no moment to cut packet %0d of %0d bytes at %0d to %0d segments", p.id,
+                         p.data.size(), cut_first[c], cut_last[c]));
+      end
+      cut_at = segments_in(p);
+      cut_out = packets_cut_out;
+      if (ahead != null)
+        $display("largest_tx_reset: cut packet %0d of %0d bytes at %0d segments, %0d of %0d bytes of packet %0d sent",
+                 p.id, p.data.size(), cut_at, receive_offset, ahead.data.size(), ahead.id);
+      else
+        $display("largest_tx_reset: cut packet %0d of %0d bytes at %0d segments", p.id, p.data.size(), cut_at);
+      tx_reset_now();
+      if (ahead != null && packets_cut_out != cut_out + 1)
+        fail($sformatf("bench: the Tx reset did not cut packet %0d on Tx out", ahead.id));
+      wait_cycles(5);
+      tx_release_at(0.45);
+      if (c == 1)
+        ready_mode = READY_TOGGLE;
+      check_after_cut(p, $sformatf("at %0d segments", cut_at));
+    end
+
+    send_minimum_frames(20);
+    finish();
+  endtask
+
   task automatic test_rx_reset();
     latency_checked = 1'b1;
     in_ready_must_hold = 1'b1;
@@ -2096,6 +2524,9 @@
       "tx_reset":     seed = 808;
       "rx_reset":     seed = 909;
       "lanes":        seed = 1010;
+      "largest_packet": seed = 1111;
+      "largest_backpressure": seed = 1212;
+      "largest_tx_reset": seed = 1313;
       default:        fail($sformatf("no test named %s", test_name));
     endcase
     void'($value$plusargs("seed=%d", seed));
@@ -2132,6 +2563,9 @@
       "tx_reset":     test_tx_reset();
       "rx_reset":     test_rx_reset();
       "lanes":        test_lanes();
+      "largest_packet": test_largest_packet();
+      "largest_backpressure": test_largest_backpressure();
+      "largest_tx_reset": test_largest_tx_reset();
       default:        ;
     endcase
   end
