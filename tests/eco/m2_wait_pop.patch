diff --git a/rtl/xse_rin.sv b/rtl/xse_rin.sv
index d68f006..ffd41a9 100644
--- a/rtl/xse_rin.sv
+++ b/rtl/xse_rin.sv
@@ -165,7 +165,7 @@ module xse_rin
   logic        ended_starts;
   logic [1:0]  ended_seen;
   logic [1:0][9:0] ended_last;
-  logic        ended_start;
+  (* keep *) logic ended_start;
 
   logic [9:0]  head_precinct;
   logic [10:0] head_word;
@@ -211,17 +211,29 @@ module xse_rin
   assign allowed = !(prod_start && prod_half == head_half)
                  && !(waiting[head_half] && head_word == 11'd0)
                  && (!half_busy[head_half] || (cod_active && cod_rb_half == head_half && passed));
-  assign load = head_valid && (sync || head_user) && !skip && !halt && allowed && (!rbw_req || rbw_gnt);
-  assign head_pop = head_valid && !halt && (!(sync || head_user) || skip || load);
+  // A packet of the next frame for a half on which the ended frame still has a start due
+  // waits at the head for that start (M2): the packet opened by a rin_tuser taken after the
+  // frame start, or on the frame start's own cycle, before the ended frame's record is handed
+  // over. The wait stays out of busy, so the clock runs through it.
+  (* keep *) logic next_wait;
+
+  assign next_wait = (head_user || (sync && !ended_packets))
+                   && ((ended_starts && end_due[head_half]) || (head_user && frame_start));
+  assign load = head_valid && (sync || head_user) && !skip && !halt && allowed && !next_wait
+              && (!rbw_req || rbw_gnt);
+  assign head_pop = head_valid && !halt && !next_wait && (!(sync || head_user) || skip || load);
   assign head_complete = head_last && !head_broken && head_word == packet_words - 11'd1;
 
   // a wrong-length packet whose last word leaves the queue before its production start holds its half
   assign head_wrong = head_pop && (sync || head_user) && head_last && !late && !head_complete
                     && (overlong || !head_broken);
 
-  // Starts from the next frame start up to that frame's first start are the ended frame's.
-  // They must not enter the new frame's record, or its packet of the same index is late.
-  assign ended_start = prod_start && (frame_start || ended_starts) && prod_index != 10'd0;
+  // Starts from the next frame start up to the ended frame's last start are the ended
+  // frame's. They must not enter the new frame's record, or its packet of the same index is
+  // late. The ended frame has a start due while end_due is set, which it is from the cycle
+  // after the frame start to that last start, whatever its index, so ended_starts follows it
+  // and the new frame's starts never see it.
+  assign ended_start = prod_start && (frame_start || ended_starts);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -230,7 +242,7 @@ module xse_rin
       ended_starts <= 1'b0;
     else if (frame_start)
       ended_starts <= 1'b1;
-    else if (prod_start && prod_index == 10'd0)
+    else if (end_due == 2'b00)
       ended_starts <= 1'b0;
   end
 
