--- a/rtl/cso_buffer_read.sv
+++ b/rtl/cso_buffer_read.sv
@@ -397,9 +397,11 @@
                    & ((drop_offset == 9'd1) | next_staged);
   assign ahead_offset = step_over ? resume_offset : ahead_step;
 
-  // While a head that the ingress has cut waits for its record with its
-  // first beat in R2, we read the next packet's first row, so the skip
-  // lands on a staged row.
+  // While a head that the ingress has cut waits for its record, we read
+  // the next packet's first row, so the skip lands on a staged row. This
+  // holds whether or not the head's first beat is in R2: when a step over
+  // the drop has already staged that row, reading the head's own row would
+  // throw it away, and the skip could then lose a cycle to a write slot.
   logic       second_start_known;
   logic [8:0] second_start;
   logic       look_second;
@@ -407,7 +409,7 @@
 
   assign second_start_known = packet_valid[1] | after_valid[0];
   assign second_start = packet_valid[1] ? packet_start[1] : after_beat[0];
-  assign look_second = pointer_known & preloaded & ~packet_valid[0] & marked[0] & second_start_known;
+  assign look_second = pointer_known & ~packet_valid[0] & marked[0] & second_start_known;
   assign second_target = pointer + {1'b0, second_start - pointer[8:0]};
 
   always_comb begin
--- a/tb/cso_tb.sv
+++ b/tb/cso_tb.sv
@@ -1526,6 +1526,102 @@
     finish();
   endtask
 
+  // Packets behind a dropped packet. The packet ahead is stored whole
+  // before it leaves, so it keeps Tx out busy while the drop comes in, and
+  // its length sets the cycle in which it finishes leaving. It starts in
+  // segment 1, so that 9,216 bytes take 145 beats. The drop opens the next
+  // beat and takes 145 beats, and the packet behind starts in its last beat
+  // at segment start, or opens the beat after it. Two packets of 8,192
+  // bytes further ahead put the drop across the end of the buffer.
+  bit behind_drop_seen [2][8][int];
+  bit behind_wrap_seen [2][int];
+
+  function automatic bit is_expected(tb_packet p);
+    foreach (expected[i])
+      if (expected[i].id == p.id)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic send_behind_drop(int start, int phase, int ahead_beats, int long_packets, bit shifted);
+    tb_packet ahead [$];
+    tb_packet p;
+    tb_packet drop;
+    tb_packet behind;
+    int       beats;
+    longint   drop_end;
+    longint   behind_end;
+    longint   ahead_end;
+
+    // Each case starts from a Tx reset, so that its packets meet the same
+    // buffer rows and write slots whatever ran before. The reset ends in
+    // the write phase of start-up, so that a cycle's parity still gives its
+    // write phase.
+    @(negedge tx_clk);
+    tx_reset_now();
+    repeat (2 + cycle % 2)
+      @(negedge tx_clk);
+    tx_release_at(0.4);
+
+    // Every packet is built before any is sent, so that the configuration
+    // packets they need go first
+    for (int i = 0; i < long_packets; i++) begin
+      p = packet_of_size(8192);
+      p.start_at = 0;
+      p.new_beat = 1'b1;
+      ahead.push_back(p);
+    end
+    if (shifted) begin
+      p = packet_of_size($urandom_range(64, 42));
+      p.start_at = 0;
+      p.new_beat = 1'b1;
+      ahead.push_back(p);
+    end
+    p = packet_of_size(64 * (ahead_beats - 1));
+    p.start_at = 1;
+    p.new_beat = 1'b1;
+    ahead.push_back(p);
+
+    drop = packet_of_size(8 * (1153 + (start + 7) % 8) - $urandom_range(7));
+    drop.start_at = 0;
+    drop.new_beat = 1'b1;
+    drop.expect_drop = 1'b1;
+    behind = packet_of_size($urandom_range(8 * (8 - start), 1));
+    behind.start_at = start;
+    behind.new_beat = (start == 0);
+
+    // Beats from the first one ahead to the one behind
+    beats = 128 * long_packets + shifted + ahead_beats + 145 + (start == 0);
+    ahead[0].idle_before = 4;
+    ahead[0].parity = (phase + beats + 1) % 2;
+    foreach (ahead[i])
+      send(ahead[i]);
+    send(drop);
+    send(behind);
+
+    // Where the packets ahead finished leaving
+    drop_end = -1;
+    behind_end = -1;
+    ahead_end = last_out_cycle;
+    forever begin
+      @(negedge tx_clk);
+      if (drop_end < 0 && drop.beats_in > 0 && !in_flight.exists(drop.id))
+        drop_end = cycle - 1;
+      if (behind_end < 0 && behind.beats_in > 0 && !in_flight.exists(behind.id))
+        behind_end = cycle - 1;
+      if (behind_end >= 0 && !is_expected(behind))
+        break;
+      ahead_end = last_out_cycle;
+    end
+    if (trace)
+      $display("trace behind a drop: packet %0d from segment %0d, write phase %0d, %0d beats ahead, which finished %0d cycles after the drop",
+               behind.id, start, behind_end % 2, ahead_beats, ahead_end - drop_end);
+    if (long_packets > 0)
+      behind_wrap_seen[behind_end % 2][ahead_end - drop_end] = 1'b1;
+    else
+      behind_drop_seen[behind_end % 2][start][ahead_end - drop_end] = 1'b1;
+  endtask
+
   // The figure is the largest latency of packets that did not wait behind
   // the packet before them
   task automatic test_latency();
@@ -1603,6 +1699,40 @@
         p.start_at = $urandom_range(7);
       send(p);
     end
+    drain();
+
+    // Behind a dropped packet, in both write phases and from every start
+    // segment, with the packet ahead finishing from the drop's last beat
+    // until after its record has come. A packet ahead of 145 beats finishes
+    // 8 or 9 cycles after the drop's last beat, by the row and write slot
+    // that it starts in, and a one-beat packet ahead of it moves it by a
+    // row half. So the steps give every offset from 0 to 9 either way.
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int start = 0; start < 8; start++) begin
+        for (int beats = 136; beats <= 145; beats++)
+          send_behind_drop(start, phase, beats, 0, 1'b0);
+        send_behind_drop(start, phase, 145, 0, 1'b1);
+      end
+
+      // Across the end of the buffer, the packet behind in the next lap
+      for (int beats = 143; beats <= 145; beats++)
+        send_behind_drop(3, phase, beats, 2, 1'b0);
+      send_behind_drop(3, phase, 145, 2, 1'b1);
+    end
+
+    // Every offset seen
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int offset = 0; offset <= 9; offset++) begin
+        for (int start = 0; start < 8; start++)
+          if (!behind_drop_seen[phase][start].exists(offset))
+            fail($sformatf("bench: no packet behind a drop from segment %0d in write phase %0d with the packets ahead leaving %0d cycles after the drop",
+                           start, phase, offset));
+      end
+      for (int offset = 7; offset <= 9; offset++)
+        if (!behind_wrap_seen[phase].exists(offset))
+          fail($sformatf("bench: no packet behind a drop across the end of the buffer in write phase %0d with the packets ahead leaving %0d cycles after the drop",
+                         phase, offset));
+    end
 
     drain();
     $display("FIGURE latency_cycles %0d", max_own_latency);
@@ -2296,6 +2426,56 @@
     return 8 * p.beats_in - p.start_seg;
   endfunction
 
+  // A drop behind a long packet and four or eight short ones: a 9,216-byte
+  // packet, 8-byte packets packed behind it, a 9,217-byte drop and a 17-byte
+  // packet behind that, in both write phases. The read side steps over a
+  // drop only while it is the second or third packet after the head, so the
+  // packet behind can leave after 12 cycles on every revision, the fixed
+  // sources included. It is a listed miss.
+  task automatic test_drop_behind_short();
+    tb_packet all [$];
+    tb_packet p;
+
+    latency_checked = 1'b1;
+    start_up();
+    drain();
+    for (int parity = 0; parity < 2; parity++) begin
+      for (int shorts = 4; shorts <= 8; shorts += 4) begin
+        for (int shifted = 0; shifted < 2; shifted++) begin
+          all.delete();
+        if (shifted) begin
+          p = packet_of_size(48);
+          p.start_at = 0;
+          p.new_beat = 1'b1;
+          all.push_back(p);
+        end
+        p = packet_of_size(9216);
+        p.start_at = 1;
+        p.new_beat = 1'b1;
+        all.push_back(p);
+        for (int i = 0; i < shorts; i++)
+          all.push_back(packet_of_size(8));
+        p = packet_of_size(9217);
+        p.start_at = 0;
+        p.new_beat = 1'b1;
+        p.expect_drop = 1'b1;
+        all.push_back(p);
+        p = packet_of_size(17);
+        p.start_at = 1;
+        all.push_back(p);
+
+        // Built first, so that their configuration packets go ahead of them
+        all[0].idle_before = 30;
+        all[0].parity = parity;
+        foreach (all[i])
+          send(all[i]);
+        drain();
+        end
+      end
+    end
+    finish();
+  endtask
+
   task automatic test_largest_packet();
     tb_packet p;
     int       sizes [$];
@@ -2527,6 +2707,7 @@
       "largest_packet": seed = 1111;
       "largest_backpressure": seed = 1212;
       "largest_tx_reset": seed = 1313;
+      "drop_behind_short": seed = 1414;
       default:        fail($sformatf("no test named %s", test_name));
     endcase
     void'($value$plusargs("seed=%d", seed));
@@ -2537,7 +2718,7 @@
       fail("the model fails its known answers");
 
     model = new;
-    watchdog_ns = 60000.0;
+    watchdog_ns = (test_name == "latency") ? 100000.0 : 60000.0;
     setup_done = 1'b1;
 
     fork
@@ -2566,6 +2747,7 @@
       "largest_packet": test_largest_packet();
       "largest_backpressure": test_largest_backpressure();
       "largest_tx_reset": test_largest_tx_reset();
+      "drop_behind_short": test_drop_behind_short();
       default:        ;
     endcase
   end
