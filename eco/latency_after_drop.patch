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
