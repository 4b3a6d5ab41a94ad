--- a/rtl/xse_vin.sv
+++ b/rtl/xse_vin.sv
@@ -128,7 +128,7 @@
   logic        chroma_read;
 
   assign asm_full = asm_count == 3'd4;
-  assign move = asm_full & (~pend_valid | wr_go) & (~cut_req | asm_old);
+  assign move = asm_full & (~pend_valid | wr_go) & (~cut_req | asm_old | wr_go);
 
   always_comb begin
     word_tag.seq = seq;
