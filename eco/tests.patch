diff --git a/model/gen_cases.py b/model/gen_cases.py
index 408fc21..3336cce 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import dataclasses
 import os
 from dataclasses import dataclass, field
 
@@ -104,7 +105,9 @@ class Cut:
         coded.last = True
         cut = CutPrecinct(**vars(coded))
         if self.either:
-            cut.forced = closed.normal
+            # the checker compares a packet without its EOC
+            cut.forced = dataclasses.replace(
+                closed.normal, packet=closed.normal.packet[:-len(xse.EOC)])
             cut.either = True
         return cut
 
@@ -230,6 +233,11 @@ CASES = [
     # a cut 2 to 4 cycles after the fourth luma beat of line 4
     Case("cutwin", CUT_CONFIG, [Cut(4, 4, either=True), 8], 2,
          desktop_line(False)),
+    # the same cut after the fourth luma beat of line 6, with the buffer half
+    # of precinct 2 still held by precinct 0; on noise, because lines 4 and 6
+    # of the desktop content begin with the same word
+    Case("cutheld", CUT_CONFIG, [Cut(6, 4, either=True), 8], 2,
+         noise_line(5)),
 ]
 
 
diff --git a/tb/README.rst b/tb/README.rst
index 420e96f..f0ad550 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -36,6 +36,9 @@ file                   contents
                        packet of a frame that ends after the next frame start,
                        appended to the ring and resize runs (section
                        Wrong-length packets)
+``xse_tb_refill.sv``   a late first packet of a frame and a packet written
+                       behind a held coder, appended to the ring and resize
+                       runs (section Reference input and coder)
 ``bench.mk``           targets ``bench`` and ``bench-verilator``
 =====================  =======================================================
 
@@ -196,29 +199,30 @@ plusargs                    case      checks
                             cutthen   intra restart, the tasks of section Cut
                                       frames, and those of section
                                       Coverage
-``+test=ring``              refresh,  status fields, two updates in one frame,    160,000
+``+test=ring``              refresh,  status fields, two updates in one frame,    249,000
                             tinyerr,  budget errors, dropped update, then coarse
                             coarse,   (gain 3 on every band at the minimum legal
                             bars,     budget) and bars (counts of 10 at setting
                             small,    9), small with the reference packet of
-                            refhold   frame 1 precinct 1 sent after that
-                                      precinct's bitstream packet has started
+                            refhold,  frame 1 precinct 1 sent after that
+                            refback   precinct's bitstream packet has started
                                       (``ref_missing`` 1), and small with
                                       ``rout_tready`` held low for 8,000 cycles
                                       from the first reference word: at least
                                       one overrun, ``vid_tready`` low and
                                       unchanged packets, then the tasks of
-                                      section Wrong-length packets
-``+test=wide``              wide,     1080p60 timing, two frames of 1920 x 8,     88,000
+                                      section Wrong-length packets and
+                                      ``late_first_packet``
+``+test=wide``              wide,     1080p60 timing, two frames of 1920 x 8,     635,000
                             clamp,    difference coding in frame 1 with RB4 in
                             tiny      use, a budget 6 bits above the cost of
                                       setting 0 in frame 0 precinct 2, then
-                                      the tasks of section Coverage and the
-                                      cuttwo and cutwin tasks of section Cut
-                                      frames
-``+test=resize``            resize,   two frames of 1920 x 1080 and two of 1280   161,000
-                            refcut    x 720, each cut after 8 lines, with the
-                                      new size sent in frame 1: picture
+                                      the tasks of section Coverage, the
+                                      cuttwo and cutwin tasks and the slot
+                                      sweep of section Cut frames
+``+test=resize``            resize,   two frames of 1920 x 1080 and two of 1280   372,000
+                            refcut,   x 720, each cut after 8 lines, with the
+                            wide      new size sent in frame 1: picture
                                       headers, intra frame at the new size,
                                       the last precinct of frame 1 intra and
                                       ``ref_missing`` exactly 1, ``rout_tuser``,
@@ -227,7 +231,7 @@ plusargs                    case      checks
                                       frames of tiny with no reference sent
                                       for frame 1 (``ref_missing`` 2), then
                                       the tasks of section Wrong-length
-                                      packets
+                                      packets and ``refill_held_coder``
 ==========================  ========  ==========================================  ========
 
 The last precinct of a frame cut by the start of a frame at a new size starts
@@ -365,7 +369,7 @@ cuttwo      frame 0 cut inside line 4 after precinct 1 has started, frame 1 cut
             frame, appended here, and frame 2 has ``ref_missing`` 3 for its
             precincts without a packet
 cutwin      frame 0 ends after 4 beats of line 4, and the next ``vid_tuser``
-            beat follows the fourth by 3 or 4 cycles, which the task checks.
+            beat follows the fourth by 2, 3 or 4 cycles, which the task checks.
             The record of precinct 1 holds the middle coding with the first
             word of line 4 below it and, as its forced bytes, the coding closed
             at the pair, and the checker accepts exactly these two. Frame 1
@@ -378,6 +382,47 @@ sign-off fault ``cut_frame_without_eoc`` plants. These tasks also reach the
 cut-line paths of the vertical transform, which only the frames of case cut
 reached before.
 
+The wide run ends with a sweep of the cut beat C from L + 1 to L + 5 at each
+of the four alignments of L to the write slot of the line buffer, with the
+buffer half of k free and held, forty cases in all. The block writes a
+received word only in one cycle of every four. That count starts at the
+release of the core reset and runs on a clock that the block stops while the
+video input is idle, so it can be known at the ports only while a beat is
+offered in every cycle. Each case therefore starts with a core reset, offers
+beats without ``vid_tuser`` from the release, which the block discards, and
+sends the lines of the cut frame back to back. The first word of line 2k+2
+waits after its second beat until the cycle that puts L at the alignment of
+the case. The block holds the partly received word meanwhile and goes on
+counting, and precinct k - 1 is coded by then. The alignment is (L - R) mod
+4, where R is the first rising edge of ``clk`` with ``rst_n`` high. Every case
+checks the alignment, C - L, and that ``vid_tvalid`` was high in every cycle
+from R to L but those of the wait.
+
+=====  =======  ==  ============================================  ====================
+half   case     k   stimulus and check of the half                coding of k
+=====  =======  ==  ============================================  ====================
+free   cutwin   1   the first precinct of its half after the      closed at its pair
+                    reset. The bitstream packet of precinct 0     for C = L + 1,
+                    must begin before L, so that the start lies   either for L + 2 to
+                    between L + 4 and L + 7                       L + 4, middle for
+                                                                  L + 5
+held   cutheld  2   both sinks held from the frame start to 300   closed at its pair
+                    cycles after the cut. The last ``bs`` or
+                    ``rout`` beat of precinct 0 must come after
+                    C, so that the start is C + 4 or later
+=====  =======  ==  ============================================  ====================
+
+Case cutheld cuts after 4 beats of line 6. Its content is noise, because in
+the desktop content lines 4 and 6 begin with the same word, which would give
+both codings of precinct 2 the same bytes. The next frame begins with the cut
+beat and sends its lines at twice the line period, so that precinct k has
+left before that frame needs its half. The frame buffer sends that frame the
+packets of the precincts before k once the bitstream packet of k has begun.
+Each case checks every packet of both frames with the exact outcomes of
+section Checks in every run, and the status counts: frames, precincts,
+overruns (0 with the half free, 1 held), budget errors and ``ref_missing``
+(the precincts of the next frame without a packet).
+
 Figures
 -------
 
@@ -442,6 +487,11 @@ seed 2   22      ``xse_rc_unit.sv:64``: ``band_cost[18]`` stuck  ring (coarse, f
                  at 1 in ``u_rc.g_unit[5].u_unit.addend``        0 precinct 1)
 seed 3   98      ``xse_vdwt.sv:207``: ``half_busy[index[0]]``    throughput (overrun)
                  stuck at 0, in ``u_vdwt.start``
+seed 2   108     ``xse_rin.sv:199``: ``head_word[9]`` stuck at   resize (held coder,
+                 0 in ``!head_word[9]``, in ``u_rin.passed``     frame 1 precinct 0)
+seed 3   94      ``xse_rin.sv:224``: ``prod_index != 10'd0``     ring (late first
+                 stuck at 1, in ``u_rin.ended_start``            packet,
+                                                                 ``ref_missing`` 2)
 =======  ======  ==============================================  ====================
 
 RB4 holds reference words 1024 to 1082, so only a width of 1856 or 1920
@@ -567,12 +617,21 @@ the bytes of that precinct differ. These frames run only in the mbist run with
 passes or fails otherwise, so the list stays current. The twelve runs of the
 sign-off bench leave these frames out.
 
-The wide run with ``+misses`` adds case cutwin with the cut 2 cycles after the
-fourth luma beat of line 4, which also fails and is listed. The block codes
-precinct 1 as a middle precinct with line 2 below it in every column, because
-the cut drops the word of line 4 completed at that beat before it is written.
-The interface specification (section Video input) allows there only the middle
-coding with that word below it or the coding closed at the pair.
+Case cutwin runs in the wide run with the cut 2, 3 and 4 cycles after the
+fourth luma beat of line 4. The record of precinct 1 gives the coding closed at
+the pair as its forced bytes without the EOC, because the checker compares a
+packet with its appended EOC removed. At the alignment of the wide run the
+block closes the frame at the pair for the cut 2 cycles after that beat and
+gives the middle coding for the cuts 3 and 4 cycles after it.
+
+The wide run with ``+misses`` adds one held case of the sweep, with the cut 1
+cycle after L, in which the packets of the next frame are sent as soon as that
+frame has started. The packet of precinct 0, for the half of precinct 2, then
+ends a few cycles before precinct 2 of the cut frame starts. The block takes it
+and loses it, and codes precinct 0 of the next frame as if its reference were
+missing, counted in ``ref_missing``. The interface specification (section
+Reference streams) has that packet wait until the start of precinct 2 and then
+serve precinct 0. The case is listed in ``tb/misses``.
 
 Exclusions in ``signoff/xse_top.common.toml`` cover the code that no input
 reaches, each with its reason. These places stay unreached:
@@ -670,6 +729,49 @@ stops after the last packet of a frame that ended after the next frame start
 resize and wide runs fail, at frames 0 and 1 of case cutthen, the first
 ``refend`` task, ``refhold_cut`` with a whole packet and case cuttwo.
 
+Reference input and coder
+-------------------------
+
+``xse_tb_refill.sv`` holds two tasks on how the reference input meets the
+production start and the coder (interface specification, section Reference
+streams). Each runs with the exact outcomes of section Checks in every run and
+requires every precinct's mode, ``ref_missing``, the overruns and the other
+status counts exactly, with no precinct in the free window.
+
+=======================  ======  ================================================
+task                     run     stimulus and check
+=======================  ======  ================================================
+``late_first_packet``    ring    refback, frames 0 to 2 at the line period. The
+                                 packet of precinct 0 of frame 2, which opens
+                                 with ``rin_tuser``, waits until that
+                                 precinct's bitstream packet has begun. It is
+                                 dropped at once and the packets behind it are
+                                 read as if it had not been sent: precinct 0 is
+                                 coded intra and precincts 1 to 3 by
+                                 difference, ``ref_missing`` 1
+``refill_held_coder``    resize  wide, two frames with lines at twice the
+                                 1080p60 period. ``rout_tready`` is held low
+                                 for 2,500 cycles once 540 words of frame 1
+                                 precinct 0 have left, so the coder stops in
+                                 the second macro of half 0 while the packet of
+                                 precinct 2 waits for that half. Every packet
+                                 as modeled, ``ref_missing`` 0, no overrun
+=======================  ======  ================================================
+
+The longer lines of ``refill_held_coder`` let precinct 0 end well before line
+6, so the packet of precinct 2 still completes before its production start.
+Without a hold the reference input writes a packet no faster than the coder
+reads the one before it in the same half, so a write that runs ahead of the
+coder shows only while the coder is held.
+
+Where the first production start of a frame is recorded as one of the ended
+frame, the late packet of precinct 0 is taken and written behind the coder.
+The packet of precinct 2 then waits for that precinct's start and is dropped
+there, so precinct 2 is coded intra and ``late_first_packet`` fails. Where
+words 512 to 1023 of a packet are written once the coder has passed word 512,
+the packet of precinct 2 overwrites words of half 0 that the held coder has
+still to read, and the bitstream packet of frame 1 precinct 0 differs.
+
 Running
 -------
 
diff --git a/tb/misses b/tb/misses
index 8785d7b..072cdf7 100644
--- a/tb/misses
+++ b/tb/misses
@@ -1,3 +1,3 @@
 # run | the failure it must still give | reason
 test=mbist,misses | frame 0 precinct 2: setting 4 mode 0, 203 bytes, crc cb84b211; normal 3/0, 266 bytes | frames of case cut that are cut inside a line pair: the block starts the last complete pair as a middle precinct on the first word of the next even line and codes it with the received part of that line below it, followed by EOC, where the interface specification (section Video input) closes the frame at the last complete pair
-test=wide,misses | frame 0 precinct 1: setting 4 mode 0, 56 bytes, crc f7abc55b | frame 0 of case cutwin, cut 2 cycles after the fourth luma beat of line 4: the block codes precinct 1 as a middle precinct with line 2 below it in every column, because the cut drops the word of line 4 completed at that beat before it is written, where the interface specification (section Video input) allows only the middle coding with that word below or the coding closed at the pair
+test=wide,misses | status ref_missing is 3, expected 2 | case cutheld with the buffer half of precinct 2 held past the cut and the packets of the next frame sent at its start: the packet of precinct 0 for that half ends before precinct 2 of the cut frame starts, and the block takes it, loses it and counts precinct 0 in ref_missing, where the interface specification (section Reference streams) has the packet wait until that start and serve precinct 0
diff --git a/tb/xse_tb.sv b/tb/xse_tb.sv
index e826a79..9c1f443 100644
--- a/tb/xse_tb.sv
+++ b/tb/xse_tb.sv
@@ -1234,6 +1234,7 @@ module xse_tb;
     code_case("bars");
     late_reference("small", 5);
     refhold_ring();
+    late_first_packet();
   endtask
 
   task automatic run_mbist();
@@ -1406,6 +1407,7 @@ module xse_tb;
     expect_field("status budget_errors", st.budget_errors, 0);
     frame_without_references();
     refhold_resize();
+    refill_held_coder(540, 2500);
   endtask
 
   // The frame buffer sends frame 0's references and none for frame 1. With
@@ -1435,6 +1437,7 @@ module xse_tb;
   `include "xse_tb_cuts.sv"
   `include "xse_tb_corners.sv"
   `include "xse_tb_refhold.sv"
+  `include "xse_tb_refill.sv"
 
   initial begin
     string test;
diff --git a/tb/xse_tb_check.sv b/tb/xse_tb_check.sv
index a9f9fa5..72b50f9 100644
--- a/tb/xse_tb_check.sv
+++ b/tb/xse_tb_check.sv
@@ -142,6 +142,13 @@ module xse_tb_check
 
   // expectation file
 
+  // The cases stand in tests/cases beside the folder that holds this file, so that a
+  // patched copy of the sources reads its own cases when run from the project's root.
+  function automatic string case_folder();
+    string file = `__FILE__;
+    return {file.substr(0, file.len() - 19), "tests/cases/"};
+  endfunction
+
   task automatic load(input case_t c);
     logic [31:0] image[0:1 + RECORD_WORDS * MAX_RECORDS];
     string path;
@@ -149,7 +156,7 @@ module xse_tb_check
     int base;
     active = c;
     record_count = 0;
-    path = {"tests/cases/", c.name, ".hex"};
+    path = {case_folder(), c.name, ".hex"};
     fd = $fopen(path, "r");
     if (fd == 0) begin
       fail($sformatf("cannot open %s", path));
diff --git a/tb/xse_tb_cuts.sv b/tb/xse_tb_cuts.sv
index 4550f59..41cd9ca 100644
--- a/tb/xse_tb_cuts.sv
+++ b/tb/xse_tb_cuts.sv
@@ -486,6 +486,239 @@
     u_check.exact = 0;
   endtask
 
+  // The line buffer writes a received word only in one cycle of every four.
+  // That count starts at the release of the core reset and runs on a clock
+  // that the block stops while its video input is idle, so the slot sweep
+  // offers a beat in every cycle from the release, without vid_tuser so that
+  // the block discards it, and sends the lines of the cut frame back to back.
+  // Its only pause lies inside the first word of line 2k+2, where the block
+  // holds the partly received word and goes on counting.
+  longint release_cycle = 0;
+  longint video_low_cycle = 0;
+  bit     released = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      released <= 0;
+    else if (!released) begin
+      released <= 1;
+      release_cycle <= cycle;
+    end
+    if (!vid_tvalid)
+      video_low_cycle <= cycle;
+  end
+
+  localparam int SLOT_PAUSE = 600;
+
+  bit     slot_ready = 0;
+  longint slot_low = 0;
+  longint slot_resume = 0;
+  longint slot_low_end = 0;
+
+  // Called on the falling edge of the release. The frame starts once the
+  // block is configured, and the first word of line 2k+2 waits after two
+  // beats until the cycle that puts L at the given alignment. The first beat
+  // of the next frame follows L by gap cycles, and its lines follow at twice
+  // the line period of the case, so that precinct k has left before the next
+  // frame needs its half.
+  task automatic send_slot_video(input case_t c, input case_t next, input int lines,
+                                 input int alignment, input int gap);
+    longint origin;
+    longint start_at;
+    longint planned;
+    longint start;
+    int beats;
+    bit dropped;
+    video_busy = 1;
+    video_kill = 0;
+    dropped = 0;
+    beats = c.width * 3 / 4;
+    origin = cycle;
+    start_at = origin + 1200;
+    planned = start_at + lines * beats + SLOT_PAUSE;
+    planned += (alignment - (planned - origin) % 4 + 4) % 4;
+
+    while (cycle < start_at && !dropped)
+      video_offer(16'h0, 0, 0, dropped);
+    if (!dropped && (cycle != start_at || !slot_ready)) begin
+      fail($sformatf("cut slot: frame start in cycle %0d after the release, configured %0d",
+                     cycle - origin, slot_ready));
+      dropped = 1;
+    end
+
+    for (int y = 0; y <= lines && !dropped; y++)
+      for (int j = 0; j < (y < lines ? beats : 4) && !dropped; j++) begin
+        if (y == lines && j == 2) begin
+          slot_low = video_low_cycle;
+          while (cycle < planned - 1)
+            @(negedge clk);
+          slot_resume = cycle;
+        end
+        video_offer(beat(c, 0, y, j), j == beats - 1, y == 0 && j == 0, dropped);
+      end
+    slot_low_end = video_low_cycle;
+    repeat (gap - 1)
+      @(negedge clk);
+
+    start = cycle;
+    for (int y = 0; y < next.lines && !dropped; y++) begin
+      while (cycle < start + longint'(y) * line_period2(next) && !video_kill)
+        @(negedge clk);
+      for (int j = 0; j < beats && !dropped; j++)
+        video_offer(beat(next, 1, y, j), j == beats - 1, y == 0 && j == 0, dropped);
+    end
+    video_busy = 0;
+  endtask
+
+  // The frame buffer sends zeros for precincts 0 to k of the cut frame and,
+  // once the next frame has started, the rout words of those before k. With
+  // wait_k set, the packets of the next frame also wait until the bitstream
+  // packet of k has begun.
+  task automatic send_slot_refs(input int k, input int k_record, input int words,
+                                input bit wait_k);
+    word_t w;
+    bit dropped;
+    int base;
+    refs_busy = 1;
+    refs_kill = 0;
+    base = frames_started;
+    @(negedge clk);
+    for (int n = 0; n < 2; n++) begin
+      while (n > 0 && !refs_kill && (frames_started - base < 2
+             || (wait_k && u_check.bs_next < k_record)
+             || (wait_k && u_check.bs_next == k_record && !u_check.bs_open)))
+        @(negedge clk);
+      for (int p = 0; p < k + 1 - n; p++)
+        for (int i = 0; i < words; i++) begin
+          w.data = '0;
+          while (n > 0 && u_check.loop.size() == 0 && !refs_kill)
+            @(negedge clk);
+          if (refs_kill) begin
+            refs_busy = 0;
+            return;
+          end
+          if (n > 0)
+            w = u_check.loop.pop_front();
+          w.user = p == 0 && i == 0;
+          w.last = i == words - 1;
+          rin_offer(w, dropped);
+          if (dropped) begin
+            refs_busy = 0;
+            return;
+          end
+        end
+    end
+    refs_busy = 0;
+  endtask
+
+  // One point of the slot sweep: case cutwin with the half of precinct 1 free,
+  // or case cutheld with both sinks held from the frame start to 300 cycles
+  // after the cut, so that precinct 0 holds the half of precinct 2 past the
+  // cut. The cut is the first beat of the next frame, gap cycles after L, and
+  // L lies at the given alignment to the slot count. Precinct k takes the
+  // coding closed at its pair for a cut at L + 1 or with the half held, the
+  // middle coding for a cut at L + 5, and either of them in between. The
+  // packets of the next frame wait for the bitstream packet of k unless
+  // early_refs is set.
+  task automatic cut_slot(input bit held, input int gap, input int alignment,
+                          input bit early_refs = 0);
+    case_t c;
+    case_t next;
+    status_t st;
+    int lo;
+    int hi;
+    int k_record;
+    int lines;
+    int want;
+    int got;
+    longint line_ready;
+    longint cut;
+    longint released_at;
+    string names[] = '{"neither coding", "middle coding", "closed at its pair"};
+    c = case_by_name(held ? "cutheld" : "cutwin");
+    lines = held ? 6 : 4;
+    next = c;
+    next.first_frame = 1;
+    c.lines = lines;
+
+    watchdog = cycle + 60000;
+    hold_sinks(0);
+    stop_streams();
+    wait_streams();
+    u_check.load(c);
+    frame_span(0, 1, lo, hi);
+    u_check.expect_range(lo, hi, NEVER);
+    k_record = lo + lines / 2 - 1;
+    slot_ready = 0;
+    fork
+      begin
+        @(negedge clk);
+        core_reset(4);
+        fork
+          send_slot_video(c, next, lines, alignment, gap);
+        join_none
+      end
+      ring_reset(4);
+      tap_reset(4);
+    join
+    released_at = release_cycle;
+    repeat (CLEAR_CYCLES + 40) @(posedge clk);
+    configure(c);
+    u_check.exact = 1;
+    hold_sinks(held);
+    slot_ready = 1;
+    fork
+      send_slot_refs(lines / 2 - 1, k_record, u_check.records[lo].ref_words, !early_refs);
+    join_none
+
+    if (held) begin
+      while (u_check.cut_beat[k_record] == 0 && cycle < watchdog)
+        @(posedge clk);
+      wait_cycles(300);
+      hold_sinks(0);
+    end
+    wait_complete(40000);
+
+    line_ready = u_check.lines_ready[k_record];
+    cut = u_check.cut_beat[k_record];
+    if (cut - line_ready != gap)
+      fail($sformatf("cut slot: the cut came %0d cycles after L, not %0d", cut - line_ready, gap));
+    if ((line_ready - released_at) % 4 != alignment)
+      fail($sformatf("cut slot: L in cycle %0d after the release, not at alignment %0d",
+                     line_ready - released_at, alignment));
+    if (slot_low >= released_at || slot_low_end >= slot_resume)
+      fail("cut slot: vid_tvalid low after the release, before the pause in line 2k+2 or after it");
+    if (held && u_check.bs_last[lo] <= cut && u_check.rout_last[lo] <= cut)
+      fail("cut slot: precinct 0 left before the cut, so the half was not held");
+    if (!held && u_check.bs_first[lo] >= line_ready)
+      fail("cut slot: the bitstream packet of precinct 0 began after L");
+
+    want = held || gap <= 1 ? 2 : gap >= 5 ? 1 : 0;
+    got = u_check.alternative[k_record];
+    $display("cut slot, half %s, cut at L + %0d, alignment %0d: %s, %s", held ? "held" : "free",
+             gap, alignment, names[got], cut_eoc(k_record));
+    if (want != 0 && got != 0 && got != want)
+      fail($sformatf("cut slot: precinct %0d %s, expected %s", lines / 2 - 1, names[got],
+                     names[want]));
+
+    read_status(st);
+    check_counts(st, 2, hi - lo, hi - 1);
+    expect_field("status overruns", st.overruns, held ? 1 : 0);
+    expect_field("status budget_errors", st.budget_errors, 0);
+    if (u_check.free_total != 0)
+      fail($sformatf("cut slot: %0d precincts in the free window", u_check.free_total));
+    expect_field("status ref_missing", st.ref_missing, hi - k_record - 1 - (k_record - lo));
+    wait_streams();
+    u_check.exact = 0;
+  endtask
+
+  task automatic cut_slots();
+    for (int held = 0; held < 2; held++)
+      for (int gap = 1; gap <= 5; gap++)
+        for (int alignment = 0; alignment < 4; alignment++)
+          cut_slot(held, gap, alignment);
+  endtask
+
   // cuts appended to the runs
 
   task automatic cuts_throughput();
@@ -519,8 +752,10 @@
     cut_two();
     cut_window(3);
     cut_window(4);
+    cut_window(2);
+    cut_slots();
     if ($test$plusargs("misses"))
-      cut_window(2);
+      cut_slot(1, 1, 0, 1);
   endtask
 
   task automatic cuts_resets();
diff --git a/tb/xse_tb_pkg.sv b/tb/xse_tb_pkg.sv
index 6dd8038..c008f9d 100644
--- a/tb/xse_tb_pkg.sv
+++ b/tb/xse_tb_pkg.sv
@@ -192,6 +192,10 @@ package xse_tb_pkg;
         c.width = 64; c.height = 8; c.lines = 8; c.frames = 2;
         c.content = DESKTOP; c.budget = 64;
       end
+      "cutheld": begin
+        c.width = 64; c.height = 8; c.lines = 8; c.frames = 2;
+        c.content = NOISE; c.seed = 5; c.budget = 64;
+      end
       "coarse": begin
         c.width = 256; c.height = 8; c.lines = 8; c.frames = 2;
         c.content = MOVING; c.budget = 57; c.gains = gains_of(3, '0);
diff --git a/tb/xse_tb_refill.sv b/tb/xse_tb_refill.sv
new file mode 100644
index 0000000..640cc77
--- /dev/null
+++ b/tb/xse_tb_refill.sv
@@ -0,0 +1,77 @@
+  // reference input against the production start and the coder
+
+  // The packet of precinct 0 of frame 2, which opens with rin_tuser, waits
+  // until that precinct's bitstream packet has begun. It must be dropped at
+  // once, so that the packets behind it still come in time.
+  task automatic late_first_packet();
+    case_t c;
+    status_t st;
+    c = case_by_name("refback");
+    c.frames = 3;
+    watchdog = cycle + 40000;
+    reset_all();
+    configure(c);
+    u_check.load(c);
+    u_check.expect_range(0, 12, NEVER);
+    u_check.exact = 1;
+    refs_late_record = u_check.first_of(2);
+    fork
+      send_video(c, 3, line_period2(c), 0);
+      send_refs(c, 3);
+    join_none
+    wait_complete(35000);
+    refs_late_record = -1;
+    read_status(st);
+    check_counts(st, 3, 12, 11);
+    expect_field("status overruns", st.overruns, 0);
+    expect_field("status budget_errors", st.budget_errors, 0);
+    if (u_check.free_total != 0)
+      fail($sformatf("late first packet: %0d precincts in the free window", u_check.free_total));
+    finish_refhold("iiii dddd iddd", 1);
+  endtask
+
+  // The reference sink stops the coder inside frame 1 precinct 0 while the
+  // packet of precinct 2 waits for half 0, so that packet may be written only
+  // behind the coder. Lines come at twice the 1080p60 period, so the coder
+  // still ends before line 6 and every reference outcome stays decided.
+  task automatic refill_held_coder(input int hold_words, input int hold_cycles);
+    case_t c;
+    status_t st;
+    int held;
+    longint held_from;
+    longint taken;
+    c = case_by_name("wide");
+    watchdog = cycle + 90000;
+    reset_all();
+    configure(c);
+    u_check.load(c);
+    u_check.expect_range(0, 8, NEVER);
+    u_check.exact = 1;
+    held = u_check.first_of(1);
+    fork
+      send_video(c, 2, 2 * line_period2(c), 0);
+      send_refs(c, 2);
+    join_none
+
+    while (!(u_check.rout_next == held && u_check.rout_open && u_check.rout_words >= hold_words)
+           && u_check.rout_next <= held)
+      @(posedge clk);
+    if (u_check.rout_next != held)
+      fail($sformatf("reference packet %0d ended before the hold", held));
+    rout_hold_percent = 100;
+    held_from = cycle;
+    taken = rin_words;
+    wait_cycles(hold_cycles);
+    rout_hold_percent = 0;
+    $display("reference sink held from cycle %0d for %0d cycles after %0d words: %0d reference words taken meanwhile",
+             held_from, hold_cycles, hold_words, rin_words - taken);
+
+    wait_complete(80000);
+    read_status(st);
+    check_counts(st, 2, 8, 7);
+    expect_field("status overruns", st.overruns, 0);
+    expect_field("status budget_errors", st.budget_errors, 0);
+    if (u_check.free_total != 0)
+      fail($sformatf("held coder: %0d precincts in the free window", u_check.free_total));
+    finish_refhold("iiii dddd", 0);
+  endtask
diff --git a/tests/cases/cutheld.hex b/tests/cases/cutheld.hex
new file mode 100644
index 0000000..ef45094
--- /dev/null
+++ b/tests/cases/cutheld.hex
@@ -0,0 +1,9 @@
+// generated by model/gen_cases.py, do not edit
+00000007
+00000000 00000007 00000045 3b2db13a 8e42d5c6 00000007 00000045 3b2db13a 8e42d5c6 0000002a 00400008
+00000001 00000008 00000023 89dd1901 2d28a891 00000008 00000023 89dd1901 2d28a891 0000002a 00400008
+00009802 00000007 0000003b b04158b7 809ef5ed 00000007 0000003b eb64ca6d 91efc759 0000002a 00400008
+00010000 00000007 00000046 425d2b74 c37f19b3 00000007 00000046 425d2b74 c37f19b3 0000002a 00400008
+00010001 00000007 00000038 0416995b 569a35e7 00000007 00000038 0416995b 569a35e7 0000002a 00400008
+00010002 00000008 00000025 2226b6ed 40f0ac48 00000008 00000025 2226b6ed 40f0ac48 0000002a 00400008
+00018003 00000008 00000027 2c0812d1 4e768ab3 00000008 00000027 2c0812d1 4e768ab3 0000002a 00400008
diff --git a/tests/cases/cutheld.txt b/tests/cases/cutheld.txt
new file mode 100644
index 0000000..b944fd1
--- /dev/null
+++ b/tests/cases/cutheld.txt
@@ -0,0 +1,18 @@
+generated by model/gen_cases.py, do not edit
+case cutheld: W 64, H 8, budget 64, refresh 0, gains 00000000000000000000
+frames 0 to 1 of 6+4 either, 8 lines
+ring configuration 0000000000000000000001000407
+frame 1 line 1: beats 0-3 aa63 4091 edb3 e13f, crc-32 of the samples b0f12a4f
+
+frame  index  setting  mode   bytes  intra cost  diff cost  forced bytes  margin
+    0      0        7  intra      69    7:   224    7:   224            69      24
+    0      1        8  intra      35    8:    53    8:    53            35      21
+    0      2        7  intra^~      59    7:   247    7:   247            59       1
+    1      0        7  intra      70    7:   224    8:    89            70      24
+    1      1        7  intra      56    7:   220    7:   220            56       0
+    1      2        8  intra      37    8:    62    8:    80            37       8
+    1      3        8  intra      39    8:    62    8:    62            39       0
+
+costs are setting:bits of each mode, ! marks a budget error, margin is the distance in bits to the nearest setting or mode decision
+^ marks the last precinct of a frame cut inside a line pair, whose bytes do not count its EOC, which is appended or follows in a packet of its own
+~ marks a precinct that may also take the coding closed at its pair, given as its forced bytes
diff --git a/tests/cases/cutwin.hex b/tests/cases/cutwin.hex
index deddee2..df1e70a 100644
--- a/tests/cases/cutwin.hex
+++ b/tests/cases/cutwin.hex
@@ -1,7 +1,7 @@
 // generated by model/gen_cases.py, do not edit
 00000006
 00000000 00000007 00000037 eb881c4d c0b999ca 00000007 00000037 eb881c4d c0b999ca 0000002a 00400008
-00009801 00000005 00000035 912219ba 370505d6 00000004 0000003a 0a0c8a74 a4c49d34 0000002a 00400008
+00009801 00000005 00000035 912219ba 370505d6 00000004 00000038 f7abc55b a4c49d34 0000002a 00400008
 00010000 00000106 00000043 a4e33eca 25e2dfb0 00000007 00000037 eb881c4d c0b999ca 0000002a 00400008
 00010001 00000104 00000038 912b4e7d fbeef42d 00000005 0000003c 6571c8c6 2a6c7383 0000002a 00400008
 00010002 00000007 00000025 b6bac6cf 985bbddd 00000007 00000025 b6bac6cf 985bbddd 0000002a 00400008
diff --git a/tests/cases/cutwin.txt b/tests/cases/cutwin.txt
index ca7598e..abc0ab4 100644
--- a/tests/cases/cutwin.txt
+++ b/tests/cases/cutwin.txt
@@ -6,7 +6,7 @@ frame 1 line 1: beats 0-3 d0d0 d0d0 2020 2020, crc-32 of the samples a2620fad
 
 frame  index  setting  mode   bytes  intra cost  diff cost  forced bytes  margin
     0      0        7  intra      55    7:   107    7:   107            55       6
-    0      1        5  intra^~      53    5:   188    5:   188            58       8
+    0      1        5  intra^~      53    5:   188    5:   188            56       8
     1      0        6  diff       67    7:   107    6:   197            55      47
     1      1        4  diff       56    5:   243    4:   223            60      25
     1      2        7  intra      37    7:    71    7:    71            37       0
diff --git a/tests/faults/cut_edge_start_codes_closed.patch b/tests/faults/cut_edge_start_codes_closed.patch
new file mode 100644
index 0000000..9d5078d
--- /dev/null
+++ b/tests/faults/cut_edge_start_codes_closed.patch
@@ -0,0 +1,16 @@
+Deliberate test bug: a precinct whose middle start comes two cycles after the cut
+beat, when the frame end reaches the vertical transform, reads line 2k below it
+in every column. A cut 5 cycles after the fourth luma beat of line 2k+2, with
+the next write slot 4 cycles after that beat, is then closed at the pair where
+the middle coding is required, so the cut-window sweep of the wide run must fail.
+--- a/rtl/xse_vdwt.sv
++++ b/rtl/xse_vdwt.sv
+@@ -407,7 +407,7 @@ module xse_vdwt
+         prod_half <= index[0];
+         prod_index <= index;
+         run_first <= index == '0;
+-        run_last <= start_last_q;
++        run_last <= start_last;
+         run_w64 <= ctx_cfg.width64;
+         index <= index + 10'd1;
+         if (index == '0) begin
