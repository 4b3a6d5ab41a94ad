diff --git a/rtl/xse_rin.sv b/rtl/xse_rin.sv
index d68f006..1fb59b3 100644
--- a/rtl/xse_rin.sv
+++ b/rtl/xse_rin.sv
@@ -208,19 +208,41 @@ module xse_rin
   // taken yet is kept, so the packet of the precinct after next waits for that start
   logic [1:0] waiting;
 
+  // A packet of the next frame for a half on which the ended frame still has a start due
+  // waits for that start (M2): the packet opened by a rin_tuser taken after the frame start,
+  // or on the frame start's own cycle, before the ended frame's record is handed over.
+  (* keep *) logic next_wait;
+
+  assign next_wait = (head_user || (sync && !ended_packets))
+                   && ((ended_starts && end_due[head_half]) || (head_user && frame_start));
+
+  // The packet state holds while the head waits and is not skipped. Kept as a net of its
+  // own, which the metal-only change of release 2.0's layout uses as the select of its hold
+  // multiplexers.
+  (* keep *) logic head_hold;
+
+  assign head_hold = next_wait && !(skip && !(head_user && frame_start)) && !flush && !restart;
   assign allowed = !(prod_start && prod_half == head_half)
                  && !(waiting[head_half] && head_word == 11'd0)
-                 && (!half_busy[head_half] || (cod_active && cod_rb_half == head_half && passed));
+                 && (!half_busy[head_half] || (cod_active && cod_rb_half == head_half && passed))
+                 && !next_wait;
   assign load = head_valid && (sync || head_user) && !skip && !halt && allowed && (!rbw_req || rbw_gnt);
-  assign head_pop = head_valid && !halt && (!(sync || head_user) || skip || load);
+  // a rin_tuser word at the head on the frame start's cycle is judged a cycle later, against
+  // the new frame's record
+  assign head_pop = head_valid && !halt && !(head_user && frame_start) && (!(sync || head_user) || skip || load);
   assign head_complete = head_last && !head_broken && head_word == packet_words - 11'd1;
 
   // a wrong-length packet whose last word leaves the queue before its production start holds its half
   assign head_wrong = head_pop && (sync || head_user) && head_last && !late && !head_complete
                     && (overlong || !head_broken);
 
-  // Starts from the next frame start up to that frame's first start are the ended frame's.
-  // They must not enter the new frame's record, or its packet of the same index is late.
+  // Starts from the next frame start up to the ended frame's last start are the ended
+  // frame's. They must not enter the new frame's record, or its packet of the same index is
+  // late. The ended frame has a start due while end_due is set, which it is from the cycle
+  // after the frame start up to that last start, whatever its index, so ended_starts follows
+  // it and a start of the new frame never sees it set. The ended frame's own record leaves
+  // out a start of index 0 (k = 0), which nothing needs, since end_due drops at that start
+  // and its late packets are dropped by end_due alone.
   assign ended_start = prod_start && (frame_start || ended_starts) && prod_index != 10'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -230,7 +252,7 @@ module xse_rin
       ended_starts <= 1'b0;
     else if (frame_start)
       ended_starts <= 1'b1;
-    else if (prod_start && prod_index == 10'd0)
+    else if (end_due == 2'b00)
       ended_starts <= 1'b0;
   end
 
@@ -266,7 +288,9 @@ module xse_rin
         ended_seen[prod_half] <= 1'b1;
         ended_last[prod_half] <= prod_index;
       end else if (prod_start) begin
-        prod_seen[prod_half] <= 1'b1;
+        // the ended frame's start of index 0 stays out of the new frame's record
+        if (!(frame_start || ended_starts))
+          prod_seen[prod_half] <= 1'b1;
         prod_last[prod_half] <= prod_index;
       end
 
