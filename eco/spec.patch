diff --git a/doc/interface.rst b/doc/interface.rst
index 1cea997..8e2b49f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -87,22 +87,18 @@ later than C + 2, and as the frame's last precinct, closed at its pair, when S
 is C + 3 or later. With the buffer half of k free, S lies between L + 4 and
 L + 7, so a cut at L + 1 or before gives the last-precinct coding and a cut at
 L + 5 or later the middle coding. A cut 2 to 4 cycles after L (C = L + 2 to
-L + 4) may give either coding, and both are correct there. The block does not meet
-this for a cut at L + 2, where it codes k as a middle precinct with line 2k
-below it in every column: the cut drops the word completed at L before it is
-written. The testbench keeps that cut as a listed miss (testbench description,
-section Coverage). A middle-coded k has line 2k+2 below it in the columns of
-the luma words of that line that were complete at the cut (eight samples a
-word) and line 2k, the symmetric extension, in the others. A cut in the
-chroma of line 2k+2 or in line 2k+3 therefore leaves the whole luma of line
-2k+2 below k. The lines after k are dropped and the frame's EOC follows k as
-section Bitstream states. This coding was measured on the frames of case cut,
-which are cut inside the luma and the chroma of an even line, on the first
-beat of an odd line and inside an odd line: the block's packets equal those
-of the model when the model codes k in the same way. A decoder does not have
-line 2k+2, so lines 2k and 2k+1 do not decode exactly. The rule above stays
-the requirement, and the testbench keeps these frames as a listed miss
-(testbench description, section Coverage).
+L + 4) may give either coding, and both are correct there. A middle-coded k
+has line 2k+2 below it in the columns of the luma words of that line that were
+complete at the cut (eight samples a word) and line 2k, the symmetric
+extension, in the others. A cut in the chroma of line 2k+2 or in line 2k+3
+therefore leaves the whole luma of line 2k+2 below k. The lines after k are
+dropped and the frame's EOC follows k as section Bitstream states. This coding
+was measured on the frames of case cut, which are cut inside the luma and the
+chroma of an even line, on the first beat of an odd line and inside an odd
+line: the block's packets equal those of the model when the model codes k in
+the same way. A decoder does not have line 2k+2, so lines 2k and 2k+1 do not
+decode exactly. The rule above stays the requirement, and the testbench keeps
+these frames as a listed miss (testbench description, section Coverage).
 
 The block's memory plan cannot meet the rule. By the line buffer map
 (Cuamba-XSE specification, section Line buffer map and schedule), the vertical
@@ -116,6 +112,32 @@ either, because line 2k+3 can only be written into LB1 once k has read line
 2k+1 there. When the source pauses inside line 2k+3, k can moreover be coded
 and sent before the cut arrives.
 
+Which coding the block gives for a cut 2 to 4 cycles after L depends on the
+position of the line buffer's write slots. The video input writes a completed
+word in the next write slot, and these come every fourth cycle (phases 3 and 7
+of the line buffer's eight-cycle slot counter). The counter is cleared by the
+core reset and runs on the video input's gated clock, so the ports show its
+phase only while that clock has run in every cycle since the reset, for
+example with a beat offered in every cycle. Let j be the number of cycles from L to the first write slot after
+it, 1 to 4. With the buffer half of k free, S is L + j + 3, and the block codes
+k as the table gives (c for the coding closed at the pair, m for the middle
+coding with the word completed at L below k). The choice in that window stays
+free, so a test must accept either coding there.
+
+=========  =====  =====  =====  =====
+cut beat   j = 1  j = 2  j = 3  j = 4
+=========  =====  =====  =====  =====
+L + 1      c      c      c      c
+L + 2      m      c      c      c
+L + 3      m      m      c      c
+L + 4      m      m      m      c
+L + 5      m      m      m      m
+=========  =====  =====  =====  =====
+
+With the half of k busy, S is later, no earlier than F + 3, and the same rule
+decides. When F comes at C or later, k is therefore closed at its pair at every
+C and every j.
+
 ``vid_tready`` is low while the line buffer slot that the next beat needs is
 still held by the vertical transform, which holds it while the buffer half of
 the next precinct is busy. That happens only when a sink holds off the
