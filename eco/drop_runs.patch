--- a/rtl/cso_backend.sv
+++ b/rtl/cso_backend.sv
@@ -87,13 +87,23 @@
   logic [1:0][120:0] record;
   logic [1:0]        record_absent;
   logic [1:0]        record_release;
+  logic              drop_taken;
   logic [7:0]        start_count;
-  logic              queue_valid;
-  logic [8:0]        queue_beat;
-  logic [2:0]        after_valid;
-  logic [2:0][8:0]   after_beat;
-  logic [1:0]        after_shared;
-  logic [2:0]        marked;
+  logic [2:0]        queue_valid;
+  logic [2:0][8:0]   queue_beat;
+  logic              run_release;
+  logic              run_valid;
+  logic [7:0]        run_seq;
+  logic [1:0]        run_length;
+  logic [8:0]        run_start;
+  logic              run_shared;
+  logic              run_resume_known;
+  logic [8:0]        run_resume;
+  logic              later_valid;
+  logic [8:0]        later_start;
+  logic              later_shared;
+  logic              later_resume_known;
+  logic [8:0]        later_resume;
 
   cso_desc_store u_desc_store (
     .clk           (clk),
@@ -102,6 +112,7 @@
     .start_valid   (start_valid),
     .start_seq     (start_seq),
     .start_beat    (start_beat),
+    .start_shared  (start_shared),
     .done_valid    (done_valid),
     .done_seq      (done_seq),
     .done_record   (done_record),
@@ -109,17 +120,25 @@
     .record_valid  (record_valid),
     .record        (record),
     .record_absent (record_absent),
+    .drop_taken    (drop_taken),
     .start_count   (start_count),
     .queue_valid   (queue_valid),
     .queue_beat    (queue_beat),
-    .start_shared  (start_shared),
     .drop_mark     (drop_mark),
     .drop_seq      (drop_seq),
-    .head_seq      (free_seq),
-    .after_valid   (after_valid),
-    .after_beat    (after_beat),
-    .after_shared  (after_shared),
-    .marked        (marked)
+    .run_release   (run_release),
+    .run_valid     (run_valid),
+    .run_seq       (run_seq),
+    .run_length    (run_length),
+    .run_start     (run_start),
+    .run_shared    (run_shared),
+    .run_resume_known(run_resume_known),
+    .run_resume    (run_resume),
+    .later_valid   (later_valid),
+    .later_start   (later_start),
+    .later_shared  (later_shared),
+    .later_resume_known(later_resume_known),
+    .later_resume  (later_resume)
   );
 
   // Read scheduling and beat choice
@@ -148,13 +167,24 @@
     .record        (record),
     .record_absent (record_absent),
     .record_release(record_release),
+    .drop_taken    (drop_taken),
+    .arriving      (done_valid),
     .start_count   (start_count),
     .queue_valid   (queue_valid),
     .queue_beat    (queue_beat),
-    .after_valid   (after_valid),
-    .after_beat    (after_beat),
-    .after_shared  (after_shared),
-    .marked        (marked),
+    .run_valid     (run_valid),
+    .run_seq       (run_seq),
+    .run_length    (run_length),
+    .run_start     (run_start),
+    .run_shared    (run_shared),
+    .run_resume_known(run_resume_known),
+    .run_resume    (run_resume),
+    .run_release   (run_release),
+    .later_valid   (later_valid),
+    .later_start   (later_start),
+    .later_shared  (later_shared),
+    .later_resume_known(later_resume_known),
+    .later_resume  (later_resume),
     .beat_ready    (beat_ready),
     .beat_load     (beat_load),
     .beat_data_load(beat_data_load),
--- a/rtl/cso_buffer_read.sv
+++ b/rtl/cso_buffer_read.sv
@@ -3,8 +3,8 @@
 // ahead while beats go out, else the row of the next beat needed, and a
 // staged beat is used only if it was written before the read that staged
 // it. Packets leave in sequence order, two in a beat when the second one's
-// record is ready, and dropped packets are skipped. Reads look past a
-// packet that is, or may turn out, dropped, so a skip costs no read.
+// record is ready, and a run of packets that the ingress cut is skipped in
+// one cycle. Reads look past such a run, so a skip costs no read.
 module cso_buffer_read
   import cso_pkg::*;
 (
@@ -22,13 +22,24 @@
   input  logic [1:0][120:0]      record,
   input  logic [1:0]             record_absent,
   output logic [1:0]             record_release,
+  input  logic                   drop_taken,
   input  logic [7:0]             start_count,
-  input  logic                   queue_valid,
-  input  logic [8:0]             queue_beat,
-  input  logic [2:0]             after_valid,
-  input  logic [2:0][8:0]        after_beat,
-  input  logic [1:0]             after_shared,
-  input  logic [2:0]             marked,
+  input  logic [1:0]             arriving,
+  input  logic [2:0]             queue_valid,
+  input  logic [2:0][8:0]        queue_beat,
+  input  logic                   run_valid,
+  input  logic [7:0]             run_seq,
+  input  logic [1:0]             run_length,
+  input  logic [8:0]             run_start,
+  input  logic                   run_shared,
+  input  logic                   run_resume_known,
+  input  logic [8:0]             run_resume,
+  output logic                   run_release,
+  input  logic                   later_valid,
+  input  logic [8:0]             later_start,
+  input  logic                   later_shared,
+  input  logic                   later_resume_known,
+  input  logic [8:0]             later_resume,
 
   input  logic                   beat_ready,
   output logic                   beat_load,
@@ -185,8 +196,11 @@
     end
   end
 
-  // Beat choice
-  logic first_drop;
+  // Beat choice. Records of cut packets never reach us, so while the head
+  // or the second packet is cut, the record in its bank belongs to a later
+  // packet and is not looked at.
+  logic head_cut;
+  logic second_cut;
   logic first_last;
   logic second_same;
   logic second_known;
@@ -196,37 +210,50 @@
   logic skip;
   logic emit;
   logic resolve;
-  logic next_start_known;
   logic [8:0] next_start;
   logic [8:0] next_step;
   logic [9:0] target;
 
-  assign first_drop = packet_valid[0] & (packet_status[0] == STATUS_DROP);
+  assign head_cut = run_valid & (run_seq == head_seq);
+  assign second_cut = run_valid & (run_seq == head_seq + 8'd1);
   assign first_last = head_count == packet_last[0];
 
   // When the second packet's record has not arrived, its start is the
-  // head of the start queue, or the next stored beat if it has not started
-  assign second_same = packet_valid[1] ? (packet_start[1] == pointer[8:0])
-                                       : (queue_valid & (queue_beat == pointer[8:0]));
-  assign second_known = packet_valid[1] | packet_absent[1];
-  assign second_join = packet_valid[1] & (packet_start[1] == pointer[8:0])
-                     & (packet_status[1] != STATUS_DROP);
+  // head of the start queue, or the next stored beat if it has not started.
+  // The queue's head moves on by the records that arrive in this cycle,
+  // which come late, so each candidate is compared with the pointer first.
+  logic [2:0] queue_here;
+  logic [1:0] queue_pick;
+  logic       head_queue_valid;
+  logic [8:0] head_queue_beat;
+
+  for (genvar k = 0; k < 3; k++) begin : gen_queue
+    assign queue_here[k] = queue_valid[k] & (queue_beat[k] == pointer[8:0]);
+  end
+
+  assign queue_pick = (&arriving) ? 2'd2 : ((|arriving) ? 2'd1 : 2'd0);
+  assign head_queue_valid = queue_valid[queue_pick];
+  assign head_queue_beat = queue_beat[queue_pick];
+
+  assign second_same = second_cut ? (run_start == pointer[8:0])
+                     : packet_valid[1] ? (packet_start[1] == pointer[8:0])
+                     : queue_here[queue_pick];
+  assign second_known = second_cut | packet_valid[1] | packet_absent[1];
+  assign second_join = ~second_cut & packet_valid[1] & (packet_start[1] == pointer[8:0]);
   assign second_last = packet_last[1] == 8'd0;
 
   // While the head waits for its record, its first beat is preloaded into
   // R2's data register, so read staging can move on to the next row.
   assign stage_hit = (stage_row == pointer[9:1]) & stage_fresh[pointer[0]];
   assign beat_data_load = pointer_known & ~preloaded & stage_hit & beat_ready;
-  assign skip = first_drop;
-  assign emit = packet_valid[0] & ~first_drop & pointer_known & (preloaded | stage_hit) & beat_ready
+  assign skip = head_cut & run_resume_known;
+  assign emit = packet_valid[0] & ~head_cut & pointer_known & (preloaded | stage_hit) & beat_ready
               & (~first_last | second_known);
 
-  // A skip goes straight to the next packet's start when it is known. After
-  // a reset, or a skip that could not, the head's first beat is found again.
-  assign resolve = ~pointer_known & ~first_drop & (packet_valid[0] | (packet_absent[0] & queue_valid));
-  assign next_start_known = packet_valid[1] | (packet_absent[1] & queue_valid);
-  assign next_start = skip ? (packet_valid[1] ? packet_start[1] : queue_beat)
-                           : (packet_valid[0] ? packet_start[0] : queue_beat);
+  // A skip goes straight to the start of the packet after the run, which
+  // has started by then. After a reset the head's first beat is found.
+  assign resolve = ~pointer_known & ~head_cut & (packet_valid[0] | (packet_absent[0] & head_queue_valid));
+  assign next_start = skip ? run_resume : (packet_valid[0] ? packet_start[0] : head_queue_beat);
   assign next_step = next_start - pointer[8:0];
   assign target = pointer + {1'b0, next_step};
 
@@ -262,7 +289,7 @@
   logic release_first;
   logic release_second;
 
-  assign release_first = skip | (emit & first_last);
+  assign release_first = emit & first_last;
   assign release_second = emit & first_last & second_join & second_last;
   assign record_release[0] = head_seq[0] ? release_second : release_first;
   assign record_release[1] = head_seq[0] ? release_first : release_second;
@@ -276,13 +303,11 @@
       preloaded <= 1'b0;
     end else begin
       if (skip) begin
-        head_seq <= head_seq + 8'd1;
+        head_seq <= head_seq + 8'(run_length);
         head_count <= '0;
         preloaded <= 1'b0;
-        pointer_known <= next_start_known;
-        if (next_start_known) begin
-          pointer <= target;
-        end
+        pointer <= target;
+        pointer_known <= 1'b1;
       end else if (resolve) begin
         pointer <= target;
         pointer_known <= 1'b1;
@@ -332,7 +357,7 @@
       drop_count <= '0;
     end else begin
       bad_add <= 2'(first_bad) + 2'(second_bad);
-      drop_add <= skip;
+      drop_add <= drop_taken;
       bad_count <= bad_count + 16'(bad_add);
       drop_count <= drop_count + 16'(drop_add);
     end
@@ -349,82 +374,79 @@
   // written since.
   logic       repeat_beat;
   logic [9:0] needed;
-  logic [8:0] ahead_step;
-  logic [8:0] ahead_offset;
-  logic [9:0] ahead;
   logic [8:0] landing_row;
   logic [1:0] landing_fresh;
+  logic [9:0] resume;
   logic       landing_hit;
   logic [9:0] skip_beat;
 
   assign repeat_beat = first_last & second_same & ~second_join;
   assign needed = pointer + 10'(preloaded | beat_data_load);
-  assign ahead_step = repeat_beat ? 9'd1 : 9'd2;
-  assign ahead = pointer + {1'b0, ahead_offset};
-  assign expect_emit = pointer_known & packet_valid[0] & ~first_drop & beat_ready & (preloaded | stage_hit);
+  assign expect_emit = pointer_known & packet_valid[0] & ~head_cut & beat_ready & (preloaded | stage_hit);
 
-  // Row that staging holds in the next cycle
+  // Row that staging holds in the next cycle. A skip's target is the
+  // resume, taken here from registers to keep the start queue off the
+  // macro address.
   assign landing_row = read_issued ? read_row_issued : stage_row;
   assign landing_fresh = read_issued ? fresh : stage_fresh;
-  assign landing_hit = (landing_row == target[9:1]) & landing_fresh[target[0]];
-  assign skip_beat = target + 10'(landing_hit);
-
-  // The beat ahead steps over a dropped packet, the second or the third.
-  // The skip takes the cycle in which the drop's beats would have gone, so
-  // we read the first row of the packet after it, which is then staged by
-  // the time the skip lands on it. The beat before the drop must be staged
-  // already. The drop's first beat is still sent when it holds the end of
-  // the packet before. All offsets count from the pointer.
-  logic       drop_second;
-  logic       drop_third;
-  logic [8:0] drop_start;
-  logic       drop_shared;
+  assign resume = pointer + {1'b0, run_resume - pointer[8:0]};
+  assign landing_hit = (landing_row == resume[9:1]) & landing_fresh[resume[0]];
+  assign skip_beat = resume + 10'(landing_hit);
+
+  // When the run behind starts right after the target beat, the skip reads
+  // the first row of the packet after that run, since the next read slot
+  // is too late for it. A gap of two beats must not do this, because the
+  // read would replace the row that still holds the second beat.
+  logic [8:0] later_offset;
+  logic [9:0] later_target;
+  logic       skip_step;
+  logic [8:0] skip_row;
+
+  assign later_offset = later_start - run_resume + 9'(later_shared);
+  assign later_target = pointer + {1'b0, later_resume - pointer[8:0]};
+  assign skip_step = later_valid & later_resume_known & landing_hit & (later_offset == 9'd1);
+  assign skip_row = skip_step ? later_target[9:1] : skip_beat[9:1];
+
+  // The beat ahead steps over the next run of cut packets behind the head,
+  // wherever it lies in the queue. The skip takes the cycle in which the
+  // run's beats would have gone, so we read the first row of the packet
+  // after the run, which is then staged by the time the skip lands on it.
+  // The beat before the run must be staged already. The run's first beat is
+  // still sent when it holds the end of the packet before. All offsets
+  // count from the pointer.
   logic [8:0] drop_offset;
-  logic [8:0] resume_offset;
   logic [9:0] next_beat;
+  logic [9:0] second_beat;
   logic       next_staged;
-  logic       step_over;
+  logic       step_ready;
+  logic [8:0] row_one;
+  logic [8:0] row_two;
+  logic [8:0] ahead_row;
 
-  assign drop_second = marked[1] & after_valid[0] & after_valid[1];
-  assign drop_third = ~marked[1] & marked[2] & after_valid[1] & after_valid[2];
-  assign drop_start = drop_second ? after_beat[0] : after_beat[1];
-  assign drop_shared = drop_second ? after_shared[0] : after_shared[1];
-  assign drop_offset = drop_start - pointer[8:0] + 9'(drop_shared);
-  assign resume_offset = (drop_second ? after_beat[1] : after_beat[2]) - pointer[8:0];
+  assign drop_offset = run_start - pointer[8:0] + 9'(run_shared);
   assign next_beat = pointer + 10'd1;
+  assign second_beat = pointer + 10'd2;
   assign next_staged = (landing_row == next_beat[9:1]) & landing_fresh[next_beat[0]];
-  assign step_over = (drop_second | drop_third) & (drop_offset != 9'd0) & (drop_offset <= ahead_step)
-                   & ((drop_offset == 9'd1) | next_staged);
-  assign ahead_offset = step_over ? resume_offset : ahead_step;
-
-  // While a head that the ingress has cut waits for its record, we read
-  // the next packet's first row, so the skip lands on a staged row. This
-  // holds whether or not the head's first beat is in R2: when a step over
-  // the drop has already staged that row, reading the head's own row would
-  // throw it away, and the skip could then lose a cycle to a write slot.
-  logic       second_start_known;
-  logic [8:0] second_start;
-  logic       look_second;
-  logic [9:0] second_target;
-
-  assign second_start_known = packet_valid[1] | after_valid[0];
-  assign second_start = packet_valid[1] ? packet_start[1] : after_beat[0];
-  assign look_second = pointer_known & ~packet_valid[0] & marked[0] & second_start_known;
-  assign second_target = pointer + {1'b0, second_start - pointer[8:0]};
+  assign step_ready = run_valid & ~head_cut & run_resume_known & (drop_offset != 9'd0)
+                    & ((drop_offset == 9'd1) | next_staged);
+
+  // Both rows are ready before the late choice of one beat or two ahead
+  assign row_one = (step_ready & (drop_offset == 9'd1)) ? resume[9:1] : next_beat[9:1];
+  assign row_two = (step_ready & (drop_offset <= 9'd2)) ? resume[9:1] : second_beat[9:1];
+  assign ahead_row = repeat_beat ? row_one : row_two;
 
   always_comb begin
-    if (skip & next_start_known) begin
-      read_row_next = skip_beat[9:1];
+    if (skip) begin
+      read_row_next = skip_row;
     end else if (expect_emit) begin
-      read_row_next = ahead[9:1];
-    end else if (look_second) begin
-      read_row_next = second_target[9:1];
+      read_row_next = ahead_row;
     end else begin
       read_row_next = needed[9:1];
     end
   end
 
-  assign read_enable = ~write_slot & (pointer_known | (skip & next_start_known)) & (head_seq != start_count);
+  assign run_release = skip;
+  assign read_enable = ~write_slot & (pointer_known | skip) & (head_seq != start_count);
   assign read_row = read_row_next[7:0];
 
 endmodule
--- a/rtl/cso_desc_store.sv
+++ b/rtl/cso_desc_store.sv
@@ -1,11 +1,12 @@
-// Descriptor and result store, with the start queue. Every record from the
-// checksum path is written into its bank, and each bank also keeps a
-// two-entry queue of its next records for the read side, filled straight
-// from the checksum path when the bank has caught up and from the register
-// files when it lags. The start queue holds the first beat of each packet
-// whose record has not yet arrived. By sequence number it also gives the
-// starts of the three packets after the head, and which packets from the
-// head on the ingress has cut as oversize, long before their records come.
+// Descriptor and result store, with the start queue and the drop queue.
+// Every record from the checksum path is written into its bank, and each
+// bank keeps a two-entry queue of its next records of sent packets for the
+// read side, filled straight from the checksum path when the bank has caught
+// up and from the register files when it lags. A dropped packet's record is
+// counted and never queued. The start queue holds the first beat of each
+// packet whose record has not yet arrived, and the drop queue holds the
+// packets that the ingress has cut, with the start of the packet after each,
+// long before their records come.
 module cso_desc_store
   import cso_pkg::*;
 (
@@ -16,6 +17,7 @@
   input  logic [1:0]          start_valid,
   input  logic [1:0][7:0]     start_seq,
   input  logic [1:0][8:0]     start_beat,
+  input  logic [1:0]          start_shared,
 
   input  logic [1:0]          done_valid,
   input  logic [1:0][7:0]     done_seq,
@@ -25,19 +27,27 @@
   output logic [1:0]          record_valid,
   output logic [1:0][120:0]   record,
   output logic [1:0]          record_absent,
+  output logic                drop_taken,
 
   output logic [7:0]          start_count,
-  output logic                queue_valid,
-  output logic [8:0]          queue_beat,
+  output logic [2:0]          queue_valid,
+  output logic [2:0][8:0]     queue_beat,
 
-  input  logic [1:0]          start_shared,
   input  logic                drop_mark,
   input  logic [7:0]          drop_seq,
-  input  logic [7:0]          head_seq,
-  output logic [2:0]          after_valid,
-  output logic [2:0][8:0]     after_beat,
-  output logic [1:0]          after_shared,
-  output logic [2:0]          marked
+  input  logic                run_release,
+  output logic                run_valid,
+  output logic [7:0]          run_seq,
+  output logic [1:0]          run_length,
+  output logic [8:0]          run_start,
+  output logic                run_shared,
+  output logic                run_resume_known,
+  output logic [8:0]          run_resume,
+  output logic                later_valid,
+  output logic [8:0]          later_start,
+  output logic                later_shared,
+  output logic                later_resume_known,
+  output logic [8:0]          later_resume
 );
 
   // Start queue, indexed by sequence number. A start is shared when its
@@ -66,50 +76,151 @@
   end
 
   // The read side asks for the start of a packet whose record has not
-  // arrived, so we skip a record that arrives in this cycle.
-  logic       arriving;
-  logic [7:0] done_next;
-
-  assign arriving = done_valid[0] | done_valid[1];
-  assign done_next = done_count + 8'd1;
-  assign queue_valid = arriving ? (start_count != done_next) : (start_count != done_count);
-  assign queue_beat = arriving ? start_queue[done_next[4:0]] : start_queue[done_count[4:0]];
+  // arrived, so it skips the records that arrive in this cycle, one on each
+  // lane at most. It gets the queue's head for none, one and two arrivals.
+  for (genvar k = 0; k < 3; k++) begin : gen_queue
+    logic [7:0] index;
+
+    assign index = done_count + 8'(k);
+    assign queue_valid[k] = start_count != index;
+    assign queue_beat[k] = start_queue[index[4:0]];
+  end
 
-  // Packets cut by the ingress, marked from the first beat it drops
-  logic [31:0] dropped;
+  // Drop queue, oldest first. The ingress cuts a packet only after storing
+  // 144 beats of it, so the 511 beats in use hold at most three cut packets.
+  // A cut packet is marked on every beat from the cut to its end, and it
+  // stays the newest entry until the packet after it has started.
+  localparam int DROPS = 3;
+
+  logic [DROPS-1:0]      cut_valid;
+  logic [DROPS-1:0][7:0] cut_seq;
+  logic [DROPS-1:0][8:0] cut_start;
+  logic [DROPS-1:0]      cut_shared;
+  logic [DROPS-1:0]      cut_joined;
+  logic [DROPS-1:0]      resume_known;
+  logic [DROPS-1:0][8:0] resume_beat;
+
+  logic [7:0] newest_seq;
+  logic       push;
+  logic       push_joined;
+  logic       push_known;
+  logic [8:0] push_resume;
+
+  always_comb begin
+    newest_seq = cut_seq[0];
+    for (int e = 1; e < DROPS; e++)
+      if (cut_valid[e])
+        newest_seq = cut_seq[e];
+  end
 
-  always_ff @(posedge clk) begin
-    if (reset) begin
-      dropped <= '0;
-    end else begin
-      for (int k = 0; k < 2; k++) begin
-        if (start_valid[k]) begin
-          dropped[start_seq[k][4:0]] <= 1'b0;
-        end
-      end
-      if (drop_mark) begin
-        dropped[drop_seq[4:0]] <= 1'b1;
+  assign push = drop_mark & ~((|cut_valid) & (newest_seq == drop_seq));
+  assign push_joined = (|cut_valid) & (newest_seq + 8'd1 == drop_seq);
+
+  // The packet after a cut one can start in the beat of the cut
+  always_comb begin
+    push_known = 1'b0;
+    push_resume = start_beat[0];
+    for (int k = 0; k < 2; k++)
+      if (start_valid[k] & (start_seq[k] == drop_seq + 8'd1)) begin
+        push_known = 1'b1;
+        push_resume = start_beat[k];
       end
-    end
   end
 
-  // Packets after the head. An entry is good while its packet has started
-  // and no later packet has taken its place.
-  for (genvar k = 0; k < 3; k++) begin : gen_after
-    logic [7:0] after_seq;
-    logic [7:0] started;
+  // A run is the oldest entry and those that follow it in sequence
+  logic [1:0] run_last;
 
-    assign after_seq = head_seq + 8'(k + 1);
-    assign started = start_count - after_seq;
-    assign after_valid[k] = (started != 8'd0) & (started <= 8'd32);
-    assign after_beat[k] = start_queue[after_seq[4:0]];
-    assign marked[k] = dropped[5'(head_seq[4:0] + 5'(k))];
+  assign run_valid = cut_valid[0];
+  assign run_seq = cut_seq[0];
+  assign run_start = cut_start[0];
+  assign run_shared = cut_shared[0];
+  assign run_last = (cut_valid[1] & cut_joined[1]) ? ((cut_valid[2] & cut_joined[2]) ? 2'd2 : 2'd1) : 2'd0;
+  assign run_length = run_last + 2'd1;
+  assign run_resume_known = resume_known[run_last];
+  assign run_resume = resume_beat[run_last];
+
+  // Run behind the oldest one
+  logic [1:0] later_first;
+  logic [1:0] later_last;
+
+  assign later_first = (run_last == 2'd0) ? 2'd1 : 2'd2;
+  assign later_last = ((later_first == 2'd1) & cut_valid[2] & cut_joined[2]) ? 2'd2 : later_first;
+  assign later_valid = (run_last != 2'd2) & cut_valid[later_first];
+  assign later_start = cut_start[later_first];
+  assign later_shared = cut_shared[later_first];
+  assign later_resume_known = resume_known[later_last];
+  assign later_resume = resume_beat[later_last];
+
+  // Resumes from this cycle's starts, then the released run out, then the
+  // push behind the entries left
+  logic [1:0]            shift;
+  logic [DROPS-1:0]      next_valid;
+  logic [DROPS-1:0][7:0] next_seq;
+  logic [DROPS-1:0][8:0] next_start;
+  logic [DROPS-1:0]      next_shared;
+  logic [DROPS-1:0]      next_joined;
+  logic [DROPS-1:0]      next_known;
+  logic [DROPS-1:0][8:0] next_resume;
+
+  assign shift = run_release ? run_length : 2'd0;
+
+  always_comb begin
+    for (int e = 0; e < DROPS; e++) begin
+      next_valid[e] = 1'b0;
+      next_seq[e] = drop_seq;
+      next_start[e] = start_queue[drop_seq[4:0]];
+      next_shared[e] = start_shares[drop_seq[4:0]];
+      next_joined[e] = push_joined;
+      next_known[e] = push_known;
+      next_resume[e] = push_resume;
+      for (int from = e; from < DROPS; from++) begin
+        if ((2'(from - e) == shift) & cut_valid[from]) begin
+          next_valid[e] = cut_valid[from];
+          next_seq[e] = cut_seq[from];
+          next_start[e] = cut_start[from];
+          next_shared[e] = cut_shared[from];
+          next_joined[e] = cut_joined[from];
+          next_known[e] = resume_known[from];
+          next_resume[e] = resume_beat[from];
+          for (int k = 0; k < 2; k++)
+            if (start_valid[k] & (start_seq[k] == cut_seq[from] + 8'd1)) begin
+              next_known[e] = 1'b1;
+              next_resume[e] = start_beat[k];
+            end
+        end
+      end
+    end
+    if (push) begin
+      if (next_valid[1])
+        next_valid[2] = 1'b1;
+      else if (next_valid[0])
+        next_valid[1] = 1'b1;
+      else
+        next_valid[0] = 1'b1;
+    end
+  end
 
-    if (k < 2) begin : gen_shared
-      assign after_shared[k] = start_shares[after_seq[4:0]];
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      cut_valid <= '0;
+    end else begin
+      cut_valid <= next_valid;
     end
   end
 
+  always_ff @(posedge clk) begin
+    cut_seq <= next_seq;
+    cut_start <= next_start;
+    cut_shared <= next_shared;
+    cut_joined <= next_joined;
+    resume_known <= next_known;
+    resume_beat <= next_resume;
+  end
+
+  // Dropped packets are counted as their records arrive, on lane 0 since
+  // only slice 0 is ever cut
+  assign drop_taken = done_valid[0] & (done_record[0][REC_STATUS +: 2] == STATUS_DROP);
+
   // Two banks by sequence parity
   for (genvar b = 0; b < 2; b++) begin : gen_bank
     logic         lane0_here;
@@ -148,7 +259,10 @@
     logic [1:0][120:0]   entry_next;
     logic [1:0]          entry_load;
     logic                in_flight;
+    logic                landing;
+    logic                arrive_drop;
     logic                direct;
+    logic                passed;
     logic                consume_entry;
     logic                consume_direct;
     logic [1:0]          kept;
@@ -159,11 +273,15 @@
     logic [2:0]          filled;
 
     // A record that arrives while the bank has nothing waiting is the
-    // bank's next one, so the read side may use it in the same cycle.
-    assign direct = (available == 8'd0) & arrive;
+    // bank's next one, so the read side may use it in the same cycle. A
+    // dropped packet's record is passed over, whether it arrives or lands.
+    assign arrive_drop = arrive_record[REC_STATUS +: 2] == STATUS_DROP;
+    assign direct = (available == 8'd0) & arrive & ~arrive_drop;
+    assign passed = (available == 8'd0) & arrive & arrive_drop;
+    assign landing = in_flight & (read_record[REC_STATUS +: 2] != STATUS_DROP);
     assign record_valid[b] = entry_valid[0] | (direct & ~in_flight);
     assign record[b] = entry_valid[0] ? entry[0] : arrive_record[120:0];
-    assign record_absent[b] = ~entry_valid[0] & ~in_flight & (available == 8'd0) & ~arrive;
+    assign record_absent[b] = ~entry_valid[0] & ~in_flight & (available == 8'd0) & ~direct;
 
     assign consume_entry = record_release[b] & entry_valid[0];
     assign consume_direct = record_release[b] & ~entry_valid[0];
@@ -174,7 +292,7 @@
     assign take_direct = direct & ((after_fetch < 3'd2) | consume_direct);
     assign store_direct = take_direct & ~consume_direct;
     assign issue = fetch_read & (after_fetch < 3'd2);
-    assign filled = after_fetch + 3'(store_direct);
+    assign filled = 3'(kept) + 3'(landing) + 3'(store_direct);
 
     always_comb begin
       entry_next[0] = arrive_record[120:0];
@@ -184,10 +302,10 @@
         entry_next[1] = entry[1];
       end else if (kept == 2'd1) begin
         entry_next[0] = consume_entry ? entry[1] : entry[0];
-        if (in_flight) begin
+        if (landing) begin
           entry_next[1] = read_record[120:0];
         end
-      end else if (in_flight) begin
+      end else if (landing) begin
         entry_next[0] = read_record[120:0];
       end
     end
@@ -224,10 +342,10 @@
         entry_valid[0] <= filled != 3'd0;
         entry_valid[1] <= filled[2] | filled[1];
         in_flight <= issue;
-        if (issue | take_direct) begin
+        if (issue | take_direct | passed) begin
           fetch <= fetch + 7'd1;
         end
-        available <= available + 8'(arrive) - 8'(issue | take_direct);
+        available <= available + 8'(arrive) - 8'(issue | take_direct | passed);
       end
     end
   end
--- a/tb/cso_rtl_checks.sv
+++ b/tb/cso_rtl_checks.sv
@@ -67,6 +67,22 @@
 
 endmodule
 
+// A packet cut by the ingress always finds room in the drop queue
+module cso_drop_queue_check (
+  input logic       clk,
+  input logic       reset,
+  input logic       push,
+  input logic       release_run,
+  input logic [2:0] cut_valid
+);
+
+  always_ff @(posedge clk)
+    if (!reset)
+      assert (!(push && (&cut_valid) && !release_run))
+      else $error("BENCH FAIL a cut packet found the drop queue full");
+
+endmodule
+
 // Every field that a beat loads into insertion lies in a segment of its own
 // packet
 module cso_field_owner_check (
@@ -118,6 +134,14 @@
   .in_flight ({gen_bank[1].in_flight, gen_bank[0].in_flight})
 );
 
+bind cso_desc_store cso_drop_queue_check u_drop_queue_check (
+  .clk        (clk),
+  .reset      (reset),
+  .push       (push),
+  .release_run(run_release),
+  .cut_valid  (cut_valid)
+);
+
 bind cso_insert cso_field_owner_check u_field_owner_check (
   .clk      (clk),
   .reset    (reset),
--- a/tb/cso_tb.sv
+++ b/tb/cso_tb.sv
@@ -1067,8 +1067,22 @@
   int             max_latency = 0;
   int             max_own_latency = 0;
   longint         last_out_cycle = -1000;
+  longint         last_ready_low = -1000;
   int             ready_cycles_without_output = 0;
 
+  // A packet on Tx out has at most IDLE_AFTER_READY idle cycles between
+  // its beats when tx_out_ready was high at the READY_EDGES edges before its
+  // first beat, and at most IDLE_LIMIT otherwise. A packet in which
+  // tx_out_ready falls has no limit.
+  localparam int READY_EDGES = 4;
+  localparam int IDLE_AFTER_READY = 1;
+  localparam int IDLE_LIMIT = 3;
+
+  int             ready_high_edges = 0;
+  int             idle_in_packet = 0;
+  int             idle_allowed = IDLE_LIMIT;
+  bit             held_off_in_packet = 0;
+
   // Packets that left Tx out and the counts that must include them
   typedef struct {
     longint      at;
@@ -1173,6 +1187,9 @@
           fail($sformatf("Tx out: packet starts in segment %0d, none expected", s));
         receiving = expected.pop_front();
         receive_offset = 0;
+        idle_in_packet = 0;
+        idle_allowed = (ready_high_edges >= READY_EDGES) ? IDLE_AFTER_READY : IDLE_LIMIT;
+        held_off_in_packet = 1'b0;
         packets++;
         drops_leaving.push_back('{cycle, receiving.drops_before, receiving.last_drop});
         if (s != receiving.start_seg)
@@ -1183,7 +1200,13 @@
           $display("trace out cycle %0d packet %0d: segment %0d, latency %0d", cycle, receiving.id, s, latency);
         if (latency > max_latency)
           max_latency = latency;
-        if (receiving.in_cycle + LATENCY_LIMIT >= last_out_cycle + QUEUED_GAP) begin
+        // The rule holds only while tx_out_ready stays high from the edge
+        // that took the last beat in to this one
+        if (last_ready_low >= receiving.in_cycle) begin
+          if (trace)
+            $display("trace out cycle %0d packet %0d: tx_out_ready was low at cycle %0d, no latency rule",
+                     cycle, receiving.id, last_ready_low);
+        end else if (receiving.in_cycle + LATENCY_LIMIT >= last_out_cycle + QUEUED_GAP) begin
           if (latency > max_own_latency)
             max_own_latency = latency;
           if (latency_checked && latency > LATENCY_LIMIT)
@@ -1212,6 +1235,9 @@
       end
       receive_offset += count;
       if (tx_out_eop[s]) begin
+        if (!held_off_in_packet && idle_in_packet > idle_allowed)
+          fail($sformatf("Tx out: packet %0d left with %0d idle cycles between its beats, limit %0d", receiving.id,
+                         idle_in_packet, idle_allowed));
         packets_out++;
         if (receiving.data.size() == MAX_PACKET_BYTES)
           largest_out++;
@@ -1246,6 +1272,17 @@
                                              : $sformatf("packet %0d of %0d bytes", expected[0].id,
                                                          expected[0].data.size())));
       end
+
+      // Idle and held-off cycles inside a packet
+      if (receiving != null && !(tx_out_valid && tx_out_ready)) begin
+        if (!tx_out_ready)
+          held_off_in_packet = 1'b1;
+        else
+          idle_in_packet++;
+      end
+
+      if (!tx_out_ready)
+        last_ready_low = cycle;
       held = tx_out_valid && !tx_out_ready;
       held_open = (receiving != null);
       held_data = tx_out_data;
@@ -1255,6 +1292,7 @@
     end else begin
       held = 1'b0;
     end
+    ready_high_edges = (tx_out_ready === 1'b1) ? ready_high_edges + 1 : 0;
   end
 
   // The block takes a beat in every cycle while Tx out is never held off,
@@ -1622,6 +1660,175 @@
       behind_drop_seen[behind_end % 2][start][ahead_end - drop_end] = 1'b1;
   endtask
 
+  // Runs of dropped packets queued behind a packet while Tx out is held
+  // off: a packet of y_bytes from segment 0, then drops of 9,217 bytes back
+  // to back, each from the segment after the one before ends, then a 58-byte
+  // packet from the segment after the last drop ends. tx_out_ready rises
+  // early edges before the edge that takes the short packet's last beat, so
+  // the short packet must leave within the rule.
+  //
+  // With later_drops, a one-beat packet and a second run of later_drops
+  // drops come before the 58-byte packet. The one-beat packet opens a beat
+  // of its own (MIDDLE_NEW_BEAT), ends the first run's last beat
+  // (MIDDLE_IN_DROP), or opens the beat in which the second run starts
+  // (MIDDLE_SHARED). MIDDLE_SHARED also starts the packet ahead at segment
+  // 1 to 7, by y_bytes, so that the first run starts in its last beat, and
+  // leaves the 58-byte packet right behind the last drop. Otherwise the
+  // 58-byte packet opens a beat of its own. MIDDLE_TWO_BEATS puts a
+  // two-beat packet between the runs instead, each run and packet in beats
+  // of its own, so that a read of the row after the second run must wait
+  // until the packet's second beat is staged.
+  //
+  // With two_behind, a second 58-byte packet goes between the last drop and
+  // the 58-byte packet, and each opens a beat of its own. The drop's queue
+  // entry must then take its resume from the first start after the drop and
+  // keep it, with its own sequence number, while the later beats come in.
+  localparam int MIDDLE_NEW_BEAT = 0;
+  localparam int MIDDLE_IN_DROP = 1;
+  localparam int MIDDLE_SHARED = 2;
+  localparam int MIDDLE_TWO_BEATS = 3;
+
+  bit drop_run_seen [2][4][3];
+  bit drop_pair_seen [2][3][3][4][4];
+
+  // Places p at the next free segment of a case, or at the start of the
+  // next beat with new_beat, and returns the beat it starts in. Segments
+  // count from segment 0 of the case's first beat.
+  function automatic int place_next(tb_packet p, ref int segments, input bit new_beat);
+    if (new_beat)
+      segments = (segments + 7) / 8 * 8;
+    p.start_at = segments % 8;
+    p.new_beat = new_beat;
+    place_next = segments / 8;
+    segments += (p.data.size() + 7) / 8;
+  endfunction
+
+  function automatic tb_packet drop_of_run();
+    tb_packet p;
+    p = packet_of_size(9217);
+    p.expect_drop = 1'b1;
+    return p;
+  endfunction
+
+  task automatic send_drop_run(int y_bytes, int drops, int early, int phase, int later_drops, int middle,
+                               bit two_behind);
+    tb_packet ahead;
+    tb_packet run [$];
+    tb_packet later_run [$];
+    tb_packet between;
+    tb_packet last_drop;
+    tb_packet first_behind;
+    tb_packet behind;
+    int       shift;
+    int       segments;
+    int       last_drop_beat;
+    int       first_behind_beat;
+    int       behind_beat;
+    int       beats;
+    int       remaining;
+
+    @(negedge tx_clk);
+    tx_reset_now();
+    repeat (2 + cycle % 2)
+      @(negedge tx_clk);
+    tx_release_at(0.4);
+    ready_mode = READY_LOW;
+
+    // Built first, so that their configuration packets go ahead of them
+    shift = (middle == MIDDLE_SHARED) ? 1 + (y_bytes / 64) % 7 : 0;
+    ahead = packet_of_size(y_bytes);
+    for (int i = 0; i < drops; i++)
+      run.push_back(drop_of_run());
+    if (later_drops > 0) begin
+      case (middle)
+        MIDDLE_IN_DROP: between = packet_of_size(8 * (8 - drops) - 6);
+        MIDDLE_SHARED:  between = packet_of_size(8 * (8 - shift) - 6);
+        MIDDLE_TWO_BEATS: between = packet_of_size(122);
+        default:        between = packet_of_size(58);
+      endcase
+      for (int i = 0; i < later_drops; i++)
+        later_run.push_back(drop_of_run());
+    end
+    if (two_behind)
+      first_behind = packet_of_size(58);
+    behind = packet_of_size(58);
+
+    // Layout from the packet ahead to the short packet's last beat
+    ahead.start_at = shift;
+    ahead.new_beat = 1'b1;
+    segments = shift + (y_bytes + 7) / 8;
+    foreach (run[i])
+      last_drop_beat = place_next(run[i], segments, i == 0 && shift == 0);
+    if (later_drops > 0) begin
+      void'(place_next(between, segments, middle != MIDDLE_IN_DROP));
+      foreach (later_run[i])
+        last_drop_beat = place_next(later_run[i], segments,
+                                    i == 0 && (middle == MIDDLE_NEW_BEAT || middle == MIDDLE_TWO_BEATS));
+    end
+    if (two_behind)
+      first_behind_beat = place_next(first_behind, segments, 1'b1);
+    behind_beat = place_next(behind, segments, two_behind || (later_drops > 0 && middle != MIDDLE_SHARED));
+    last_drop = (later_drops > 0) ? later_run[later_drops - 1] : run[drops - 1];
+    beats = (segments + 7) / 8;
+
+    ahead.idle_before = 4;
+    ahead.parity = (phase + beats + 1) % 2;
+    send(ahead);
+    foreach (run[i])
+      send(run[i]);
+    if (later_drops > 0) begin
+      send(between);
+      foreach (later_run[i])
+        send(later_run[i]);
+    end
+    if (two_behind)
+      send(first_behind);
+    send(behind);
+
+    forever begin
+      @(negedge tx_clk);
+      if (behind.beats_in > 0)
+        remaining = beats - behind_beat - behind.beats_in;
+      else if (two_behind && first_behind.beats_in > 0)
+        remaining = beats - first_behind_beat - first_behind.beats_in;
+      else
+        remaining = beats - last_drop_beat - last_drop.beats_in;
+      if (last_drop.beats_in > 0 && remaining <= early + 1)
+        break;
+    end
+    ready_mode = READY_HIGH;
+    tx_out_ready = 1'b1;
+    while (behind.beats_in == 0 || in_flight.exists(behind.id))
+      @(negedge tx_clk);
+    if (trace)
+      $display("trace drop run: packet %0d behind %0d and %0d drops, middle %0d, %0d bytes ahead, ready %0d edges early, write phase %0d",
+               behind.id, drops, later_drops, middle, y_bytes, early, (cycle - 1) % 2);
+    if (later_drops == 0)
+      drop_run_seen[(cycle - 1) % 2][drops][early] = 1'b1;
+    else
+      drop_pair_seen[(cycle - 1) % 2][drops][later_drops][middle][early] = 1'b1;
+    drain();
+  endtask
+
+  function automatic void check_drop_runs(int first_drops, bit pairs);
+    for (int phase = 0; phase < 2; phase++)
+      for (int drops = first_drops; drops <= 3; drops++)
+        for (int early = 0; early <= 2; early++)
+          if (!drop_run_seen[phase][drops][early])
+            fail($sformatf("bench: no packet behind %0d drops in write phase %0d with tx_out_ready rising %0d edges early",
+                           drops, phase, early));
+    if (!pairs)
+      return;
+    for (int phase = 0; phase < 2; phase++)
+      for (int drops = 1; drops <= 2; drops++)
+        for (int later_drops = 1; later_drops <= 3 - drops; later_drops++)
+          for (int middle = MIDDLE_NEW_BEAT; middle <= MIDDLE_TWO_BEATS; middle++)
+            for (int early = 0; early <= 3; early++)
+              if (!drop_pair_seen[phase][drops][later_drops][middle][early])
+                fail($sformatf("bench: no packet behind %0d and %0d drops with a packet between them (placement %0d) in write phase %0d with tx_out_ready rising %0d edges early",
+                               drops, later_drops, middle, phase, early));
+  endfunction
+
   // The figure is the largest latency of packets that did not wait behind
   // the packet before them
   task automatic test_latency();
@@ -1720,6 +1927,17 @@
       send_behind_drop(3, phase, 145, 2, 1'b1);
     end
 
+    // Behind two and three drops queued while Tx out is held off
+    for (int phase = 0; phase < 2; phase++)
+      for (int drops = 2; drops <= 3; drops++)
+        for (int early = 0; early <= 2; early++)
+          send_drop_run(64 + 960 * ((phase + drops + early) % 2), drops, early, phase, 0, MIDDLE_NEW_BEAT, 1'b0);
+    check_drop_runs(2, 1'b0);
+
+    // Three drops with two packets behind them in beats of their own
+    for (int phase = 0; phase < 2; phase++)
+      send_drop_run(64 + 960 * phase, 3, 0, phase, 0, MIDDLE_NEW_BEAT, 1'b1);
+
     // Every offset seen
     for (int phase = 0; phase < 2; phase++) begin
       for (int offset = 0; offset <= 9; offset++) begin
@@ -2428,10 +2646,8 @@
 
   // A drop behind a long packet and four or eight short ones: a 9,216-byte
   // packet, 8-byte packets packed behind it, a 9,217-byte drop and a 17-byte
-  // packet behind that, in both write phases. The read side steps over a
-  // drop only while it is the second or third packet after the head, so the
-  // packet behind can leave after 12 cycles on every revision, the fixed
-  // sources included. It is a listed miss.
+  // packet behind that, in both write phases. The drop is fourth or later
+  // counted from the head when the read side steps over it.
   task automatic test_drop_behind_short();
     tb_packet all [$];
     tb_packet p;
@@ -2476,6 +2692,33 @@
     finish();
   endtask
 
+  // Runs of one, two and three drops queued while Tx out is held off, behind
+  // every packet length from 64 to 1,024 bytes in steps of 64, then two runs
+  // with a packet of one or two beats between them
+  task automatic test_drop_runs();
+    latency_checked = 1'b1;
+    start_up();
+    drain();
+    for (int phase = 0; phase < 2; phase++)
+      for (int drops = 1; drops <= 3; drops++)
+        for (int early = 0; early <= 2; early++)
+          for (int y_bytes = 64; y_bytes <= 1024; y_bytes += 64)
+            send_drop_run(y_bytes, drops, early, phase, 0, MIDDLE_NEW_BEAT, 1'b0);
+
+    // A short packet between two runs, at most three drops in all so
+    // that they fit the buffer
+    for (int phase = 0; phase < 2; phase++)
+      for (int drops = 1; drops <= 2; drops++)
+        for (int later_drops = 1; later_drops <= 3 - drops; later_drops++)
+          for (int middle = MIDDLE_NEW_BEAT; middle <= MIDDLE_TWO_BEATS; middle++)
+            for (int early = 0; early <= 3; early++)
+              for (int y_bytes = 64; y_bytes <= 1024; y_bytes += 64)
+                send_drop_run(y_bytes, drops, early, phase, later_drops, middle, 1'b0);
+    check_drop_runs(1, 1'b1);
+    $display("FIGURE latency_cycles %0d", max_own_latency);
+    finish();
+  endtask
+
   task automatic test_largest_packet();
     tb_packet p;
     int       sizes [$];
@@ -2708,6 +2951,7 @@
       "largest_backpressure": seed = 1212;
       "largest_tx_reset": seed = 1313;
       "drop_behind_short": seed = 1414;
+      "drop_runs": seed = 1515;
       default:        fail($sformatf("no test named %s", test_name));
     endcase
     void'($value$plusargs("seed=%d", seed));
@@ -2718,7 +2962,7 @@
       fail("the model fails its known answers");
 
     model = new;
-    watchdog_ns = (test_name == "latency") ? 100000.0 : 60000.0;
+    watchdog_ns = (test_name == "drop_runs") ? 1000000.0 : (test_name == "latency") ? 100000.0 : 60000.0;
     setup_done = 1'b1;
 
     fork
@@ -2748,6 +2992,7 @@
       "largest_backpressure": test_largest_backpressure();
       "largest_tx_reset": test_largest_tx_reset();
       "drop_behind_short": test_drop_behind_short();
+      "drop_runs": test_drop_runs();
       default:        ;
     endcase
   end
