module xse_front_tb;
  import xse_pkg::*;

  localparam int HEADER_WORDS = 18;
  localparam int THROUGHPUT_MARGIN = 48;
  localparam int TIMEOUT_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        halt = 1'b0;
  logic        flush = 1'b0;
  logic        restart = 1'b0;

  logic [15:0] vid_tdata = '0;
  logic        vid_tvalid = 1'b0;
  logic        vid_tready;
  logic        vid_tlast = 1'b0;
  logic        vid_tuser = 1'b0;

  cfg_t        cfg_pending = '0;
  logic        frame_start;
  cfg_t        frame_cfg;
  logic        frame_open;
  logic        frame_end;
  logic [9:0]  frame_pairs;
  logic        line_error;
  logic        frame_force_intra = 1'b0;

  logic [2:0]  phase;
  logic        wr_en;
  logic [1:0]  wr_macro;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [2:0]  wp_seq;
  logic        wp_odd;
  logic [7:0]  wp_luma;
  logic [6:0]  wp_chroma;
  logic        cut_valid;
  logic [2:0]  cut_seq;
  logic        cut_full;
  logic [7:0]  cut_words;
  logic [2:0]  prod_seq;
  logic        prod_active;
  logic        prod_chroma;
  logic [7:0]  prod_luma_words;
  logic [6:0]  prod_chroma_words;

  logic [1:0]  half_busy = '0;
  logic [1:0]  ref_ok = '0;
  logic [1:0][9:0] ref_idx = '0;
  logic        prod_start;
  logic        prod_half;
  logic [9:0]  prod_index;
  logic        overrun;
  logic        ref_missing;

  logic [2:0]  rd_en;
  logic [2:0][8:0] rd_addr;
  logic        hp_wr_en;
  logic [1:0]  hp_wr_macro;
  logic [8:0]  hp_wr_addr;
  logic [62:0] hp_wr_data;
  logic [2:0][63:0] rd_data;

  logic        ln_valid;
  logic        ln_ready = 1'b0;
  logic [11:0] ln_data0;
  logic [11:0] ln_data1;
  logic        ln_first;
  logic        ln_last;
  logic        ln_chroma;
  prc_t        ln_prc;

  logic        mem_clk;
  logic        mem_en;
  logic [2:0][63:0] bist_dout;
  logic        vin_busy;
  logic        vdwt_busy;
  logic        lbuf_busy;

  always #5 clk = ~clk;

  // one random stream for the whole bench, seeded by +seed
  logic [31:0] rng_state = 32'h2545f491;

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    logic [31:0] x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return low + x % (high - low + 1);
  endfunction

  xse_clkgate u_gate (
    .clk(clk),
    .en(mem_en),
    .test_en(1'b0),
    .gclk(mem_clk)
  );

  xse_vin u_vin (
    .clk(clk),
    .rst_n(rst_n),
    .halt(halt),
    .flush(flush),
    .restart(restart),
    .busy(vin_busy),
    .vid_tdata(vid_tdata),
    .vid_tvalid(vid_tvalid),
    .vid_tready(vid_tready),
    .vid_tlast(vid_tlast),
    .vid_tuser(vid_tuser),
    .cfg_pending(cfg_pending),
    .frame_start(frame_start),
    .frame_cfg(frame_cfg),
    .frame_open(frame_open),
    .frame_end(frame_end),
    .frame_pairs(frame_pairs),
    .line_error(line_error),
    .phase(phase),
    .wr_en(wr_en),
    .wr_macro(wr_macro),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wp_seq(wp_seq),
    .wp_odd(wp_odd),
    .wp_luma(wp_luma),
    .wp_chroma(wp_chroma),
    .cut_valid(cut_valid),
    .cut_seq(cut_seq),
    .cut_full(cut_full),
    .cut_words(cut_words),
    .prod_seq(prod_seq),
    .prod_active(prod_active),
    .prod_chroma(prod_chroma),
    .prod_luma_words(prod_luma_words),
    .prod_chroma_words(prod_chroma_words)
  );

  xse_vdwt u_vdwt (
    .clk(clk),
    .rst_n(rst_n),
    .halt(halt),
    .flush(flush),
    .busy(vdwt_busy),
    .frame_open(frame_open),
    .frame_cfg(frame_cfg),
    .frame_end(frame_end),
    .frame_pairs(frame_pairs),
    .frame_force_intra(frame_force_intra),
    .wp_seq(wp_seq),
    .wp_odd(wp_odd),
    .wp_luma(wp_luma),
    .wp_chroma(wp_chroma),
    .cut_valid(cut_valid),
    .cut_seq(cut_seq),
    .cut_full(cut_full),
    .cut_words(cut_words),
    .prod_seq(prod_seq),
    .prod_active(prod_active),
    .prod_chroma(prod_chroma),
    .prod_luma_words(prod_luma_words),
    .prod_chroma_words(prod_chroma_words),
    .half_busy(half_busy),
    .ref_ok(ref_ok),
    .ref_idx(ref_idx),
    .prod_start(prod_start),
    .prod_half(prod_half),
    .prod_index(prod_index),
    .overrun(overrun),
    .ref_missing(ref_missing),
    .phase(phase),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .hp_wr_en(hp_wr_en),
    .hp_wr_macro(hp_wr_macro),
    .hp_wr_addr(hp_wr_addr),
    .hp_wr_data(hp_wr_data),
    .rd_data(rd_data),
    .ln_valid(ln_valid),
    .ln_ready(ln_ready),
    .ln_data0(ln_data0),
    .ln_data1(ln_data1),
    .ln_first(ln_first),
    .ln_last(ln_last),
    .ln_chroma(ln_chroma),
    .ln_prc(ln_prc)
  );

  xse_lbuf u_lbuf (
    .clk(clk),
    .rst_n(rst_n),
    .halt(halt),
    .flush(flush),
    .busy(lbuf_busy),
    .phase(phase),
    .wr_en(wr_en),
    .wr_macro(wr_macro),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .hp_wr_en(hp_wr_en),
    .hp_wr_macro(hp_wr_macro),
    .hp_wr_addr(hp_wr_addr),
    .hp_wr_data(hp_wr_data),
    .rd_data(rd_data),
    .mem_clk(mem_clk),
    .mem_en(mem_en),
    .scan_mode(1'b0),
    .bist_clk(1'b0),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr('0),
    .bist_din('0),
    .bist_dout(bist_dout)
  );

  // vectors
  int unsigned vec[$];
  int          num_frames;
  int          frame_at[$];
  int          prc_at[$];
  int          prc_frame[$];
  int          prc_index[$];
  int          prc_alt[$];
  int          alt_used[$];
  int          enabled_frames[$];

  function automatic int field(int f, int i);
    return int'(vec[frame_at[f] + i]);
  endfunction

  function automatic int width_of(int f);
    return 64 * field(f, 0);
  endfunction

  function automatic cfg_t cfg_of(int f);
    cfg_t c;
    c = '0;
    c.enable = field(f, 11) != 0;
    c.diff_en = 1'b1;
    c.width64 = 5'(field(f, 0));
    c.height = 11'(field(f, 1));
    c.budget = 16'(field(f, 13));
    c.refresh = 8'(field(f, 14));
    c.gain = {28'(vec[frame_at[f] + 16]), 32'(vec[frame_at[f] + 15])};
    return c;
  endfunction

  task automatic load(string name);
    int fd;
    int unsigned word;
    int at;
    fd = $fopen(name, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%h", word) == 1)
      vec.push_back(word);
    $fclose(fd);
    num_frames = int'(vec[0]);
    at = 1;
    for (int f = 0; f < num_frames; f++) begin
      int width;
      int sent;
      int count;
      frame_at.push_back(at);
      width = 64 * int'(vec[at]);
      sent = int'(vec[at + 2]) + (vec[at + 3] != 0 ? 1 : 0);
      at += HEADER_WORDS + sent * (width + width / 2);
      count = int'(vec[at]);
      at += 1;
      if (vec[frame_at[f] + 11] != 0)
        enabled_frames.push_back(f);
      for (int k = 0; k < count; k++) begin
        prc_at.push_back(at);
        prc_frame.push_back(f);
        prc_index.push_back(k);
        prc_alt.push_back(int'(vec[at + 1]));
        at += 2 + 3 * width + (vec[at + 1] != 0 ? 2 * width : 0);
      end
    end
    $display("%0d frames, %0d precincts", num_frames, prc_at.size());
  endtask

  // checks and counters
  int errors = 0;
  int cycle = 0;
  int starts = 0;
  int checked = 0;
  int overruns = 0;
  int missing = 0;
  int stall_pct = 0;
  int paced = 0;
  int paced_stalls = 0;
  int source_done = 0;
  int interval_max = 0;

  function automatic int alt_count();
    int count;
    count = 0;
    foreach (alt_used[i])
      count += alt_used[i];
    return count;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors < 20)
      $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // words of a cut line taken from the line above, and slots held by a cut
  int substituted = 0;
  int held = 0;

  always @(posedge clk) begin
    substituted <= substituted + int'(u_vdwt.ab_go & u_vdwt.c_sub & ~u_vdwt.run_last & ~u_vdwt.prod_chroma);
    held <= held + int'(u_vin.hold & ~u_vin.wr_go & u_vin.pend_valid);
  end

  // video source
  task automatic beat(input logic [15:0] data, input logic first, input logic last, input int gap);
    repeat (gap) @(posedge clk);
    vid_tvalid <= 1'b1;
    vid_tdata <= data;
    vid_tuser <= first;
    vid_tlast <= last;
    do
      @(posedge clk);
    while (!vid_tready);
    vid_tvalid <= 1'b0;
  endtask

  function automatic int gap_for(int f);
    int pct;
    pct = field(f, 6);
    if (field(f, 5) != 0 || pct == 0)
      return 0;
    if (draw(0, 99) >= pct)
      return 0;
    return draw(1, 6);
  endfunction

  // halt in mid-frame, flush and restart, as for a BIST run
  int aborts = 0;

  task automatic abort(int f);
    int width;
    int at;
    width = width_of(f);
    at = frame_at[f] + HEADER_WORDS;
    for (int b = 0; b < field(f, 17); b++) begin
      int n;
      int i;
      n = 2 * b / (width + width / 2);
      i = 2 * b % (width + width / 2);
      beat({vec[at + n * (width + width / 2) + i + 1][7:0], vec[at + n * (width + width / 2) + i][7:0]},
           b == 0, i == width + width / 2 - 2, gap_for(f));
    end
    halt <= 1'b1;
    repeat (3) @(posedge clk);
    for (int c = 0; c < 20; c++) begin
      @(posedge clk);
      if (vid_tready || mem_en || wr_en || rd_en != '0 || hp_wr_en)
        fail("line buffer access or vid_tready while halted");
    end
    flush <= 1'b1;
    @(posedge clk);
    flush <= 1'b0;
    repeat (2) @(posedge clk);
    halt <= 1'b0;
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    if (vin_busy || vdwt_busy || lbuf_busy)
      fail("busy after flush");
    aborts++;
  endtask

  initial begin : video
    string name;
    int seed;
    if (!$value$plusargs("vectors=%s", name))
      name = "vectors.hex";
    if ($value$plusargs("seed=%d", seed))
      rng_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    load(name);
    wait (rst_n);
    repeat (4) @(posedge clk);
    for (int f = 0; f < num_frames; f++) begin
      int width;
      int beats;
      int lines;
      int tail;
      int tail_beats;
      int at;
      width = width_of(f);
      beats = 3 * width / 4;
      lines = field(f, 2);
      tail = field(f, 3);
      tail_beats = field(f, 4);
      repeat (field(f, 12)) @(posedge clk);
      cfg_pending <= cfg_of(f);
      paced <= field(f, 5) == 1;
      at = frame_at[f] + HEADER_WORDS;
      if (field(f, 17) != 0) begin
        abort(f);
        continue;
      end
      for (int n = 0; n < lines + (tail != 0 ? 1 : 0); n++) begin
        int count;
        count = n < lines ? beats : tail_beats;
        for (int b = 0; b < count; b++) begin
          logic last;
          last = n < lines ? b == beats - 1 : (tail == 2 && b == count - 1);
          beat({vec[at + 2 * b + 1][7:0], vec[at + 2 * b][7:0]}, n == 0 && b == 0, last, gap_for(f));
        end
        if (field(f, 5) == 1)
          repeat (337 + n % 2) @(posedge clk);
        at += width + width / 2;
      end
      if (tail == 2) begin
        for (int b = 0; b < 9; b++)
          beat(16'hdead, 1'b0, b == 5, gap_for(f));
      end
    end
    paced <= 0;
    source_done = 1;
  end

  always @(posedge clk) begin
    if (paced && vid_tvalid && !vid_tready) begin
      paced_stalls++;
      fail("vid_tready low under 1080p60 line timing");
    end
  end

  // frame_force_intra two cycles after each frame start
  int frames_started = 0;
  logic [1:0] force_delay = '0;
  logic       force_value = 1'b0;

  always @(posedge clk) begin
    force_delay <= {force_delay[0], frame_start};
    if (frame_start) begin
      if (frames_started >= enabled_frames.size())
        fail("frame_start for a frame that was not sent");
      else begin
        force_value <= field(enabled_frames[frames_started], 10) != 0;
        if (frame_cfg != cfg_of(enabled_frames[frames_started]))
          fail("frame_cfg differs from the configuration at vid_tuser");
      end
      frames_started <= frames_started + 1;
    end
    if (force_delay[1])
      frame_force_intra <= force_value;
  end

  // frame ends, their line pair counts and line errors
  int ends_seen = 0;
  int errors_seen = 0;
  int ends_expected[$];
  int errors_expected = 0;

  initial begin
    wait (num_frames > 0);
    for (int f = 0; f < num_frames; f++) begin
      if (field(f, 11) != 0 && field(f, 17) == 0)
        ends_expected.push_back(field(f, 2) / 2);
      if (field(f, 3) == 2)
        errors_expected++;
    end
  end

  always @(posedge clk) begin
    if (frame_end) begin
      if (ends_seen >= ends_expected.size())
        fail("frame_end beyond the frames sent");
      else if (int'(frame_pairs) != ends_expected[ends_seen])
        fail($sformatf("frame_end %0d with %0d line pairs, expected %0d", ends_seen, frame_pairs,
                       ends_expected[ends_seen]));
      ends_seen <= ends_seen + 1;
    end
    errors_seen <= errors_seen + int'(line_error);
    if (line_error && !frame_end)
      fail("line_error without frame_end");
  end

  // lane beats held while stalled
  logic        held_valid = 1'b0;
  logic [26:0] held_beat;

  always @(posedge clk) begin
    held_valid <= ln_valid && !ln_ready;
    held_beat <= {ln_data0, ln_data1, ln_first, ln_last, ln_chroma};
    if (held_valid && (!ln_valid || held_beat != {ln_data0, ln_data1, ln_first, ln_last, ln_chroma}))
      fail("lane beat changed before it was taken");
    if (!rst_n && vid_tready)
      fail("vid_tready high in reset");
  end

  // reference state, changed now and then
  logic [1:0]       ref_ok_seen;
  logic [1:0][9:0]  ref_idx_seen;

  always @(posedge clk) begin
    ref_ok_seen <= ref_ok;
    ref_idx_seen <= ref_idx;
    if (draw(0, 199) == 0) begin
      ref_ok <= 2'(draw(0, 3));
      ref_idx[0] <= 10'(draw(0, 3) * 2);
      ref_idx[1] <= 10'(draw(0, 3) * 2 + 1);
    end
  end

  // buffer halves held for a while after each start
  int hold_left [2] = '{0, 0};
  logic [1:0] busy_seen = '0;
  prc_t descriptors[$];
  int last_start = 0;

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (hold_left[h] > 0) begin
        hold_left[h] <= hold_left[h] - 1;
        if (hold_left[h] == 1)
          half_busy[h] <= 1'b0;
      end
    end
    busy_seen <= busy_seen | half_busy;
    if (flush) begin
      half_busy <= '0;
      hold_left[0] <= 0;
      hold_left[1] <= 0;
    end
    if (prod_start) begin
      int f;
      int k;
      prc_t want;
      if (starts >= prc_at.size()) begin
        fail("prod_start beyond the expected precincts");
      end else begin
        f = prc_frame[starts];
        k = prc_index[starts];
        want = '0;
        want.cfg = cfg_of(f);
        want.index = 10'(k);
        want.first = k == 0;
        want.last = vec[prc_at[starts]] != 0;
        if (prc_alt[starts] != 0)
          want.last = ln_prc.last;
        alt_used.push_back(prc_alt[starts] != 0 && !ln_prc.last);
        want.half = k[0];
        want.force_intra = field(f, 10) != 0 || !(ref_ok_seen[k % 2] && ref_idx_seen[k % 2] == 10'(k));
        descriptors.push_back(want);
        if (prod_index != 10'(k) || prod_half != k[0])
          fail($sformatf("prod_start index %0d half %0d, expected %0d", prod_index, prod_half, k));
        if (ref_missing != (field(f, 10) == 0 && !(ref_ok_seen[k % 2] && ref_idx_seen[k % 2] == 10'(k))))
          fail("ref_missing");
        if (overrun && !busy_seen[k % 2] && !half_busy[k % 2])
          fail("overrun without a busy half");
        if (k > 0 && field(f, 5) == 2 && field(f, 7) == 0) begin
          if (cycle - last_start > interval_max)
            interval_max = cycle - last_start;
          if (cycle - last_start > 3 * width_of(f) / 2 + THROUGHPUT_MARGIN)
            fail($sformatf("precinct interval %0d at W = %0d", cycle - last_start, width_of(f)));
        end
        if (field(f, 5) == 1 && overrun)
          fail("overrun under 1080p60 line timing");
        if (k >= 2 && field(f, 8) >= 9 * width_of(f) / 2 && !overrun)
          fail("a start behind a held half without overrun");
        if (half_busy[k % 2] && hold_left[k % 2] > 1)
          fail("start on a busy half");
        half_busy[k % 2] <= 1'b1;
        hold_left[k % 2] <= draw(field(f, 8), field(f, 9));
        busy_seen <= '0;
      end
      last_start = cycle;
      starts++;
      overruns += overrun;
      missing += ref_missing;
    end else if (overrun || ref_missing) begin
      fail("overrun or ref_missing without prod_start");
    end
  end

  // lane checker
  always @(posedge clk) begin
    ln_ready <= draw(0, 99) >= stall_pct;
  end

  initial begin : lanes
    wait (prc_at.size() > 0 || source_done);
    for (int p = 0; p < prc_at.size(); p++) begin
      int f;
      int width;
      int at;
      f = prc_frame[p];
      width = width_of(f);
      stall_pct = field(f, 7);
      at = prc_at[p] + 2;
      for (int row = 0; row < 2; row++) begin
        int count;
        count = row == 0 ? width : width / 2;
        for (int i = 0; i < count; i++) begin
          logic [11:0] want0;
          logic [11:0] want1;
          int          alt_shift;
          alt_shift = alt_used.size() > p && alt_used[p] != 0 ? 3 * width : 0;
          do
            @(posedge clk);
          while (!(ln_valid && ln_ready));
          if (row == 0 && i == 0 && alt_used.size() > p && alt_used[p] != 0)
            at += 3 * width;
          want0 = row == 0 ? 12'(vec[at + i]) : 12'(vec[at - alt_shift + 2 * width + i]);
          want1 = row == 0 ? 12'(vec[at + width + i]) : 12'(vec[at - alt_shift + 2 * width + width / 2 + i]);
          if (ln_data0 !== want0 || ln_data1 !== want1)
            fail($sformatf("precinct %0d (frame %0d index %0d) row %0d sample %0d: %0d %0d, expected %0d %0d",
                           p, f, prc_index[p], row, i, $signed(ln_data0), $signed(ln_data1),
                           $signed(want0), $signed(want1)));
          if (ln_first !== (i == 0) || ln_last !== (i == count - 1) || ln_chroma !== (row == 1))
            fail($sformatf("precinct %0d row %0d sample %0d flags", p, row, i));
          if (row == 0 && i == 0) begin
            if (descriptors.size() == 0)
              fail("lane data before prod_start");
            else if (ln_prc !== descriptors.pop_front())
              fail($sformatf("precinct %0d descriptor", p));
          end
        end
      end
      checked++;
    end
    stall_pct = 0;
    wait (source_done);
    repeat (2000) @(posedge clk);
    if (ln_valid)
      fail("lane data beyond the expected precincts");
    if (starts != prc_at.size())
      fail($sformatf("%0d starts for %0d precincts", starts, prc_at.size()));
    if (ends_seen != ends_expected.size() || errors_seen != errors_expected)
      fail($sformatf("%0d frame ends and %0d line errors, expected %0d and %0d", ends_seen, errors_seen,
                     ends_expected.size(), errors_expected));
    $display("precincts %0d, overruns %0d, ref_missing %0d, cut-line variants %0d, aborts %0d",
             checked, overruns, missing, alt_count(), aborts);
    $display("words substituted after a cut %0d, cycles a write waited for a cut %0d", substituted, held);
    if (substituted == 0 || held == 0)
      fail("the cut line paths were not exercised");
    $display("widest precinct interval at W = 1920, always-valid source: %0d cycles", interval_max);
    if (overruns == 0)
      fail("no precinct waited for a half");
    if (errors == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $error("UNIT FAIL: timeout with %0d of %0d precincts checked", checked, prc_at.size());
    $finish;
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

endmodule
