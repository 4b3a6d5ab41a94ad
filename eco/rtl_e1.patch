diff --git a/rtl/xse_coder.sv b/rtl/xse_coder.sv
index 68e1807..1472e98 100644
--- a/rtl/xse_coder.sv
+++ b/rtl/xse_coder.sv
@@ -16,6 +16,11 @@ module xse_coder
   input  logic [3:0][14:0] dec_dbytes,
   input  logic             dec_budget_err,
 
+  input  logic             frame_over,
+  input  logic             prod_half,
+  input  logic [1:0]       half_busy,
+  input  logic [1:0]       half_done,
+
   output logic             cr_en,
   output logic             cr_half,
   output logic [10:0]      cr_addr,
@@ -87,7 +92,8 @@ module xse_coder
     S_COUNT,
     S_DATA,
     S_EOC,
-    S_WAIT
+    S_WAIT,
+    S_ALONE
   } state_t;
 
   // decision
@@ -102,7 +108,19 @@ module xse_coder
   logic [1:0]       setup_step;
   logic [1:0]       head_step;
 
-  assign dec_ready = state == S_IDLE && !halt;
+  // A frame that ends after the middle start of its last precinct still owes that
+  // precinct's EOC, kept by buffer half because the next frame can owe one as well.
+  // It goes with the precinct while its last group is still to come, otherwise in a
+  // packet of its own once the precinct has left.
+  logic [1:0]       eoc_owed;
+  logic             owed_here;
+  logic             eoc_due;
+  logic             eoc_alone;
+
+  assign owed_here = eoc_owed[prc.half];
+  assign eoc_due = (owed_here && cod_done) || |(eoc_owed & (half_done | ~half_busy));
+  assign eoc_alone = state == S_IDLE && eoc_due && !halt;
+  assign dec_ready = state == S_IDLE && !halt && !eoc_due;
 
   always_ff @(posedge clk) begin
     if (dec_valid && dec_ready) begin
@@ -235,7 +253,7 @@ module xse_coder
           issue_tag.kind = state == S_COUNT ? KIND_COUNT : KIND_DATA;
           issue_tag.align = pass_end;
           issue_tag.group_last = pass_end && state == S_DATA && packet == 2'd3;
-          issue_tag.last = issue_tag.group_last && !prc.last;
+          issue_tag.last = issue_tag.group_last && !prc.last && !owed_here;
         end
         S_EOC: begin
           issue = 1'b1;
@@ -263,12 +281,14 @@ module xse_coder
       ends_seen_bs <= 1'b0;
       ends_seen_rout <= 1'b0;
       cod_done <= 1'b0;
+      eoc_owed <= '0;
     end else if (flush) begin
       state <= S_IDLE;
       cb_credit <= 3'(CB_DEPTH);
       ends_seen_bs <= 1'b0;
       ends_seen_rout <= 1'b0;
       cod_done <= 1'b0;
+      eoc_owed <= '0;
     end else begin
       cod_done <= 1'b0;
       cb_credit <= cb_credit - 3'(issue) + 3'(cb_pop);
@@ -279,7 +299,10 @@ module xse_coder
 
       case (state)
         S_IDLE: begin
-          if (dec_valid && dec_ready) begin
+          if (eoc_alone) begin
+            state <= S_EOC;
+            ends_seen_bs <= 1'b0;
+          end else if (dec_valid && dec_ready) begin
             state <= S_SETUP;
             setup_step <= '0;
             ends_seen_bs <= 1'b0;
@@ -328,18 +351,22 @@ module xse_coder
                 head_step <= 2'd3;
                 if (packet != 2'd3)
                   state <= S_HEAD;
-                else if (prc.last)
+                else if (prc.last || owed_here)
                   state <= S_EOC;
                 else
                   state <= S_WAIT;
+                if (packet == 2'd3)
+                  eoc_owed[prc.half] <= 1'b0;
               end
             end
           end
         end
 
         S_EOC: begin
-          if (issue)
-            state <= S_WAIT;
+          if (issue) begin
+            state <= owed_here ? S_ALONE : S_WAIT;
+            eoc_owed[prc.half] <= 1'b0;
+          end
         end
 
         S_WAIT: begin
@@ -349,8 +376,17 @@ module xse_coder
           end
         end
 
+        // an EOC on its own has no reference packet and is no precinct
+        S_ALONE: begin
+          if (ends_seen_bs || bs_end)
+            state <= S_IDLE;
+        end
+
         default: state <= S_IDLE;
       endcase
+
+      if (frame_over)
+        eoc_owed[prod_half] <= 1'b1;
     end
   end
 
@@ -361,7 +397,7 @@ module xse_coder
   assign cod_setting = setting;
   assign cod_diff = diff;
   assign cod_budget_err = budget_err;
-  assign busy = state != S_IDLE;
+  assign busy = state != S_IDLE || eoc_owed != '0;
 
   // coefficient reads, three cycles to the data
   logic       read_issued;
@@ -466,11 +502,15 @@ module xse_coder
       if (fetch_load)
         fetch_next <= fetch_next + 11'd1;
 
-      // the position jumps to the top once the last word has been granted
+      // The position jumps to the top once the last word has been granted. A lone EOC
+      // keeps the coder active without a precinct, so position 0 leaves the reference
+      // input to the rule of a free half meanwhile.
       if (dec_valid && dec_ready) begin
         fetch_next <= '0;
         cod_rb_pos <= dec_diff ? 11'd0 : '1;
-      end else if (rbc_req && rbc_gnt)
+      end else if (eoc_alone)
+        cod_rb_pos <= '0;
+      else if (rbc_req && rbc_gnt)
         cod_rb_pos <= rbc_addr + 11'd1 == ref_words ? '1 : rbc_addr + 11'd1;
     end
   end
diff --git a/rtl/xse_ctrl.sv b/rtl/xse_ctrl.sv
index ab93a27..08c9ccc 100644
--- a/rtl/xse_ctrl.sv
+++ b/rtl/xse_ctrl.sv
@@ -23,6 +23,7 @@ module xse_ctrl
   input  logic         cod_budget_err,
   input  logic [1:0]   hm_free,
   output logic [1:0]   half_busy,
+  output logic [1:0]   half_done,
 
   input  logic         overrun,
   input  logic         ref_missing,
@@ -233,6 +234,8 @@ module xse_ctrl
     end
   end
 
+  assign half_done = done_seen;
+
   // status counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/xse_top.sv b/rtl/xse_top.sv
index cd353ba..d5a8704 100644
--- a/rtl/xse_top.sv
+++ b/rtl/xse_top.sv
@@ -117,6 +117,8 @@ module xse_top
   logic line_error;
   logic frame_force_intra;
   logic [1:0] half_busy;
+  logic [1:0] half_done;
+  logic frame_over;
   logic prod_start;
   logic prod_half;
   logic [9:0] prod_index;
@@ -227,7 +229,8 @@ module xse_top
   );
 
   // The coder wakes for an offered last beat rather than for its handshake, because the
-  // ready inputs arrive too late for the gate enable.
+  // ready inputs arrive too late for the gate enable. It also wakes for a frame end that
+  // leaves an EOC owed, and counts itself busy while one is.
   logic end_offered;
 
   assign end_offered = (bs_tvalid & bs_tlast) | (rout_tvalid & rout_tlast);
@@ -236,7 +239,7 @@ module xse_top
 
   xse_clkgate u_coder_gate (
     .clk(clk),
-    .en(coder_busy | cod_done | dec_valid | end_offered | gate_force),
+    .en(coder_busy | cod_done | dec_valid | end_offered | frame_over | gate_force),
     .test_en(scan_en),
     .gclk(coder_clk)
   );
@@ -455,6 +458,7 @@ module xse_top
     .prod_index(prod_index),
     .overrun(overrun),
     .ref_missing(ref_missing),
+    .frame_over(frame_over),
     .phase(lb_phase),
     .rd_en(lb_rd_en),
     .rd_addr(lb_rd_addr),
@@ -757,6 +761,10 @@ module xse_top
     .dec_cbytes(dec_cbytes),
     .dec_dbytes(dec_dbytes),
     .dec_budget_err(dec_budget_err),
+    .frame_over(frame_over),
+    .prod_half(prod_half),
+    .half_busy(half_busy),
+    .half_done(half_done),
     .cr_en(cr_en),
     .cr_half(cr_half),
     .cr_addr(cr_addr),
@@ -938,6 +946,7 @@ module xse_top
     .cod_budget_err(cod_budget_err),
     .hm_free(hm_free),
     .half_busy(half_busy),
+    .half_done(half_done),
     .overrun(overrun),
     .ref_missing(ref_missing),
     .line_error(line_error),
diff --git a/rtl/xse_vdwt.sv b/rtl/xse_vdwt.sv
index 6cae422..225a1ed 100644
--- a/rtl/xse_vdwt.sv
+++ b/rtl/xse_vdwt.sv
@@ -36,6 +36,7 @@ module xse_vdwt
   output logic [9:0]       prod_index,
   output logic             overrun,
   output logic             ref_missing,
+  output logic             frame_over,
 
   input  logic [2:0]       phase,
   output logic [2:0]       rd_en,
@@ -183,7 +184,6 @@ module xse_vdwt
   logic        c_first;
   logic        start_last;
   logic        start_mid;
-  logic        frame_over;
   logic        want;
   logic        want_q;
   logic        start_last_q;
