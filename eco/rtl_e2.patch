diff --git a/rtl/xse_rin.sv b/rtl/xse_rin.sv
index f03f23c..1b85f2e 100644
--- a/rtl/xse_rin.sv
+++ b/rtl/xse_rin.sv
@@ -20,6 +20,7 @@ module xse_rin
   input  logic            prod_start,
   input  logic            prod_half,
   input  logic [9:0]      prod_index,
+  input  logic [1:0]      end_due,
   input  logic [1:0]      half_busy,
   input  logic            cod_active,
   input  logic            cod_rb_half,
@@ -156,6 +157,9 @@ module xse_rin
   logic        passed;
   logic        load;
   logic        head_complete;
+  logic        head_wrong;
+  logic        carried;
+  logic        queued_last;
 
   assign head_precinct = head_user ? 10'd0 : precinct;
   assign head_word = head_user ? 11'd0 : word;
@@ -175,8 +179,8 @@ module xse_rin
       passed = cod_rb_pos >= 11'd1083;
   end
 
-  // a whole reference that no production start has taken yet is kept, so the
-  // packet of the precinct after next waits for that start
+  // a whole reference, or the half of a wrong-length packet, that no production start has
+  // taken yet is kept, so the packet of the precinct after next waits for that start
   logic [1:0] waiting;
 
   assign allowed = !(prod_start && prod_half == head_half)
@@ -186,6 +190,22 @@ module xse_rin
   assign head_pop = head_valid && !halt && (!(sync || head_user) || skip || load);
   assign head_complete = head_last && !head_broken && head_word == packet_words - 11'd1;
 
+  // A wrong-length packet whose last word leaves the queue before its production start holds
+  // its half. One whose last word was queued before a frame start that its precinct does not
+  // survive holds nothing, however long that word waits for the coder.
+  assign head_wrong = head_pop && (sync || head_user) && head_last && !late && !head_complete
+                    && (overlong || !head_broken) && !carried && !(settle[0] && !end_due[head_half]);
+  assign queued_last = (queue_count != 2'd0 && head_last) || (queue_count == 2'd2 && queue[!queue_ptr][64]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      carried <= 1'b0;
+    else if (flush || restart)
+      carried <= 1'b0;
+    else
+      carried <= (carried || (settle[0] && !end_due[head_half] && queued_last)) && !(head_pop && head_last);
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sync <= 1'b0;
@@ -271,6 +291,10 @@ module xse_rin
           waiting[h] <= 1'b0;
         else if (rbw_req && rbw_gnt && req_complete && rbw_half == 1'(h))
           waiting[h] <= 1'b1;
+        else if (head_wrong && head_half == 1'(h))
+          waiting[h] <= 1'b1;
+        else if (settle[0] && !ref_ok[h] && !end_due[h])
+          waiting[h] <= 1'b0;
       end
     end
   end
diff --git a/rtl/xse_top.sv b/rtl/xse_top.sv
index d5a8704..9c778a4 100644
--- a/rtl/xse_top.sv
+++ b/rtl/xse_top.sv
@@ -125,6 +125,7 @@ module xse_top
   logic overrun;
   logic ref_missing;
   logic [1:0] ref_ok;
+  logic [1:0] end_due;
   logic [1:0][9:0] ref_idx;
   logic [1:0] hm_free;
   logic hm_clear_req;
@@ -456,6 +457,7 @@ module xse_top
     .prod_start(prod_start),
     .prod_half(prod_half),
     .prod_index(prod_index),
+    .end_due(end_due),
     .overrun(overrun),
     .ref_missing(ref_missing),
     .frame_over(frame_over),
@@ -862,6 +864,7 @@ module xse_top
     .prod_start(prod_start),
     .prod_half(prod_half),
     .prod_index(prod_index),
+    .end_due(end_due),
     .half_busy(half_busy),
     .cod_active(cod_active),
     .cod_rb_half(cod_rb_half),
diff --git a/rtl/xse_vdwt.sv b/rtl/xse_vdwt.sv
index 225a1ed..61ef04f 100644
--- a/rtl/xse_vdwt.sv
+++ b/rtl/xse_vdwt.sv
@@ -34,6 +34,7 @@ module xse_vdwt
   output logic             prod_start,
   output logic             prod_half,
   output logic [9:0]       prod_index,
+  output logic [1:0]       end_due,
   output logic             overrun,
   output logic             ref_missing,
   output logic             frame_over,
@@ -208,6 +209,11 @@ module xse_vdwt
     ref_bad = ~(ref_ok[index[0]] & ref_idx[index[0]] == index);
   end
 
+  // halves on which a precinct of the ended frame is still to start
+  always_comb
+    for (int h = 0; h < 2; h++)
+      end_due[h] = end_valid & ({1'b0, index} + 11'(index[0] != 1'(h)) < {1'b0, end_pairs});
+
   // read requests
   logic [7:0]  lw_last;
   logic [6:0]  cw_last;
