module xse_front_tb;
  import xse_pkg::*;

  localparam int HEADER_WORDS = 19;
  localparam int THROUGHPUT_MARGIN = 48;
  localparam int TIMEOUT_CYCLES = 2000000;
  localparam int HOLD_LAG = 32;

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

  logic [1:0]  code_hold;
  logic [1:0]  code_drop;
  logic        drop_done = 1'b0;
  logic [1:0]  hm_free = 2'b11;

  logic        cs_valid;
  logic        cs_read;
  logic        cs_first;
  logic        cs_last;
  logic [8:0]  cs_data;
  logic [2:0]  cs_freed = '0;
  logic        rv_valid = 1'b0;
  logic [8:0]  rv_data = '0;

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
    .code_hold(code_hold),
    .code_drop(code_drop),
    .drop_done(drop_done),
    .hm_free(hm_free),
    .cs_valid(cs_valid),
    .cs_read(cs_read),
    .cs_first(cs_first),
    .cs_last(cs_last),
    .cs_data(cs_data),
    .cs_freed(cs_freed),
    .rv_valid(rv_valid),
    .rv_data(rv_data),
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

  // cut frames and the frames after them
  function automatic bit near_cut(int f);
    return field(f, 3) != 0 || f > 0 && field(f - 1, 3) != 0;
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
        at += 1 + 3 * width;
      end
    end
    $display("%0d frames, %0d precincts", num_frames, prc_at.size());
  endtask

  // rows of precinct p: 0 low-pass, 1 high-pass, 2 Cb, 3 Cr
  function automatic int sample(int p, int row, int i);
    int width;
    width = width_of(prc_frame[p]);
    return int'(vec[prc_at[p] + 1 + (row < 2 ? row * width : 2 * width + (row - 2) * (width / 2)) + i]);
  endfunction

  function automatic bit last_of(int p);
    return vec[prc_at[p]] != 0;
  endfunction

  // high-pass word j of precinct p
  function automatic logic [62:0] hp_word(int p, int j);
    logic [62:0] word;
    word = '0;
    for (int i = 0; i < 7; i++)
      if (7 * j + i < width_of(prc_frame[p]))
        word[9 * i +: 9] = 9'(sample(p, 1, 7 * j + i));
    return word;
  endfunction

  function automatic logic [62:0] hp_mask(int p, int j);
    logic [62:0] mask;
    mask = '0;
    for (int i = 0; i < 7; i++)
      if (7 * j + i < width_of(prc_frame[p]))
        mask[9 * i +: 9] = '1;
    return mask;
  endfunction

  function automatic int hp_words(int p);
    return (width_of(prc_frame[p]) + 6) / 7;
  endfunction

  function automatic int copy_addr(int j);
    return j < 197 ? 59 + j : 118 + j;
  endfunction

  // checks and counters
  int errors = 0;
  int cycle = 0;
  int starts = 0;
  int checked = 0;
  int overruns = 0;
  int missing = 0;
  int stall_pct = 0;
  int paced = 0;
  int sending = 0;
  int paced_stalls = 0;
  int source_done = 0;
  int interval_max = 0;

  int shown = 20;

  task automatic fail(string what);
    errors++;
    if (errors < shown)
      $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // listed misses (+misses=NAME,...)
  string misses = "";
  int    miss_count [string];

  function automatic bit listed(string name);
    for (int i = 0, j = 0; i <= misses.len(); i++) begin
      if (i == misses.len() || misses[i] == ",") begin
        if (i > j && misses.substr(j, i - 1) == name)
          return 1;
        j = i + 1;
      end
    end
    return 0;
  endfunction

  task automatic check_fail(string name, string what);
    if (listed(name)) begin
      if (!miss_count.exists(name)) begin
        miss_count[name] = 0;
        $display("MISS %s: %s", name, what);
      end
      miss_count[name]++;
    end else
      fail(what);
  endtask

  // Wrong values go to a listed miss only where its fault acts: a production whose odd
  // line was rebuilt outside a second production, or that took d[k-1] or the rebuilt line
  // from one, and the second production of precinct 0 after a cut inside line 3. A
  // production is keyed 2p + pass.
  bit suspect_key [int];

  task automatic data_fail(int key, int k0_redo, string what);
    if (key >= 0 && suspect_key.exists(key))
      check_fail("redo_full_kept", what);
    else if (k0_redo >= 0)
      check_fail("redo_k0_rebuild", what);
    else
      fail(what);
  endtask

  // words of a cut line taken from the line above, and slots held by a cut
  int substituted = 0;
  int held = 0;

  always @(posedge clk) begin
    substituted <= substituted + int'(u_vdwt.ab_go & u_vdwt.c_sub & ~u_vdwt.run_last & ~u_vdwt.prod_chroma);
    held <= held + int'(u_vin.hold & ~u_vin.wr_go & u_vin.pend_valid);
  end

  // line ends and cuts by the cycle of their beat
  int line_end_at [int];
  int cut_at [int];
  int cut_open = -1;
  int accepted_at = 0;

  function automatic int line_key(int f, int n);
    return f * 4096 + n;
  endfunction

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
    accepted_at = cycle;
    if (first && cut_open >= 0) begin
      cut_at[cut_open] = cycle;
      cut_open = -1;
    end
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
    void'($value$plusargs("show=%d", shown));
    void'($value$plusargs("misses=%s", misses));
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
      sending = f;
      paced <= field(f, 5) == 1 && !near_cut(f);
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
          if (n < lines && last)
            line_end_at[line_key(f, n)] = accepted_at;
          if (n == lines && tail >= 2 && b == count - 1)
            cut_at[f] = accepted_at;
        end
        if (field(f, 5) == 1)
          repeat (337 + n % 2) @(posedge clk);
        at += width + width / 2;
      end
      if (tail == 1)
        cut_open = f;
      if (tail >= 2) begin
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
      fail($sformatf("frame %0d: vid_tready low under 1080p60 line timing", sending));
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
      if (field(f, 3) >= 2)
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

  // precincts produced again
  bit   redo_due [int];
  int   running_key = -1;
  bit   redo_begun [int];
  bit   first_done [int];
  prc_t desc_of [int];
  int   redos = 0;
  int   redos_full = 0;
  int   redo_index [3] = '{0, 0, 0};

  // reference buffer side of the copy port
  localparam int COPY_CREDITS = 14;

  logic [62:0] rb4 [512];
  int          credit = COPY_CREDITS;
  int          freed_q = 0;
  int          pack_value [$];
  bit          pack_closed = 0;
  int          pack_word = 0;
  int          pack_src = 0;
  bit          store_valid = 0;
  int          store_value [$];
  int          store_word = 0;
  int          store_src = 0;
  int          asked = 0;
  int          owed = 0;
  int          read_word = 0;
  logic [62:0] shifter [$];
  int          shift_ready [$];
  int          shift_lane = 0;
  int          copy_pct = 100;
  int          gap_pct = 0;

  // copy stream of each production
  bit copy_on = 0;
  int copy_src = 0;
  int copy_i = 0;
  bit read_on = 0;
  int read_src = 0;
  int read_j = 0;
  int back_j = 0;
  int return_i = 0;
  int copy_values = 0;
  int copy_writes = 0;
  int copy_partial = 0;
  int copy_reads = 0;
  int copy_top = 0;
  int credit_low = COPY_CREDITS;
  int row_end_at = -1;
  int row_gap = 1 << 30;

  task automatic copy_close();
    if (copy_on && copy_i != width_of(prc_frame[copy_src]))
      fail($sformatf("copy of precinct %0d's high-pass row has %0d of %0d values", copy_src, copy_i,
                     width_of(prc_frame[copy_src])));
    if (read_on && (read_j != hp_words(read_src) || back_j != read_j || return_i != 7 * read_j))
      fail($sformatf("read-back of precinct %0d's high-pass row: %0d requests, %0d words read, %0d values of %0d",
                     read_src, read_j, back_j, return_i, 7 * hp_words(read_src)));
    copy_on = 0;
    read_on = 0;
  endtask

  // The transform decides on a registered count that takes cs_freed a cycle late, so the count
  // here takes it a cycle late as well.
  always @(posedge clk) begin
    cs_freed <= '0;
    rv_valid <= 1'b0;
    if (flush) begin
      pack_value.delete();
      pack_closed = 0;
      store_valid = 0;
      asked = 0;
      owed = 0;
      shifter.delete();
      shift_ready.delete();
      shift_lane = 0;
      credit = COPY_CREDITS;
      freed_q = 0;
      copy_on = 0;
      read_on = 0;
      row_end_at = -1;
    end else begin
      // one RB4 access a cycle, a stored word before a read
      if (!halt && (store_valid || asked != 0 && shifter.size() < 2) && draw(0, 99) < copy_pct) begin
        if (store_valid) begin
          logic [62:0] word;
          for (int i = 0; i < 7; i++)
            word[9 * i +: 9] = i < store_value.size() ? 9'(store_value[i]) : 9'(draw(0, 511));
          rb4[copy_addr(store_word)] = word;
          cs_freed <= 3'(store_value.size());
          if ((word & hp_mask(store_src, store_word)) !== hp_word(store_src, store_word))
            data_fail(2 * store_src, -1, $sformatf("copy word %0d of precinct %0d: %016x, expected %016x",
                           store_word, store_src, word & hp_mask(store_src, store_word), hp_word(store_src, store_word)));
          copy_writes++;
          copy_partial += int'(store_value.size() < 7);
          if (copy_addr(store_word) > copy_top)
            copy_top = copy_addr(store_word);
          store_valid = 0;
        end else begin
          if (!read_on || back_j >= hp_words(read_src))
            fail("copy word read outside a second production");
          else if ((rb4[copy_addr(read_word)] & hp_mask(read_src, back_j)) !== hp_word(read_src, back_j))
            data_fail(2 * read_src, -1, $sformatf("read-back word %0d of precinct %0d: %016x, expected %016x",
                           back_j, read_src, rb4[copy_addr(read_word)] & hp_mask(read_src, back_j),
                           hp_word(read_src, back_j)));
          shifter.push_back(rb4[copy_addr(read_word)]);
          shift_ready.push_back(cycle + 3);
          read_word++;
          back_j++;
          asked--;
        end
      end
      if (pack_closed && !store_valid) begin
        store_value = pack_value;
        store_word = pack_word;
        store_src = pack_src;
        store_valid = 1;
        pack_value.delete();
        pack_closed = 0;
        pack_word++;
      end

      // read-back values, lane 0 first
      if (shifter.size() != 0 && cycle >= shift_ready[0] && draw(0, 99) >= gap_pct) begin
        rv_valid <= 1'b1;
        rv_data <= shifter[0][9 * shift_lane +: 9];
        return_i++;
        shift_lane++;
        if (shift_lane == 7) begin
          void'(shifter.pop_front());
          void'(shift_ready.pop_front());
          shift_lane = 0;
          owed--;
        end
      end

      if (cs_valid && !cs_read) begin
        if (credit == 0)
          fail("copy value sent without a credit");
        credit--;
        if (credit < credit_low)
          credit_low = credit;
        if (!copy_on || copy_i >= width_of(prc_frame[copy_src])) begin
          fail("copy value outside the luma row of a middle production");
        end else begin
          if (9'(sample(copy_src, 1, copy_i)) !== cs_data)
            data_fail(2 * copy_src, -1, $sformatf("copy value %0d of precinct %0d: %0d, expected %0d", copy_i, copy_src,
                           $signed(cs_data), sample(copy_src, 1, copy_i)));
          if (cs_first !== (copy_i == 0) || cs_last !== (copy_i == width_of(prc_frame[copy_src]) - 1))
            fail($sformatf("copy value %0d of precinct %0d: cs_first %0d cs_last %0d", copy_i, copy_src, cs_first, cs_last));
          copy_i++;
        end
        if (cs_first && row_end_at >= 0 && cycle - row_end_at < row_gap)
          row_gap = cycle - row_end_at;
        if (cs_last)
          row_end_at = cycle;
        if (pack_closed) begin
          fail("copy value while the packer holds a closed word and the store is full");
        end else begin
          if (cs_first) begin
            if (pack_value.size() != 0)
              fail("copy row begun with a word left open");
            pack_word = 0;
          end
          pack_value.push_back(int'(cs_data));
          pack_src = copy_src;
          pack_closed = pack_value.size() == 7 || cs_last;
        end
        copy_values++;
      end

      if (cs_valid && cs_read) begin
        if (owed == 3)
          fail("a fourth copy word asked before the first came back");
        if (!read_on || read_j >= hp_words(read_src)) begin
          fail("copy read outside the second production of a precinct k >= 1");
        end else begin
          if (cs_first !== (read_j == 0))
            fail($sformatf("copy read %0d with cs_first %0d", read_j, cs_first));
          read_j++;
        end
        if (cs_first)
          read_word = 0;
        asked++;
        owed++;
        copy_reads++;
      end
      credit += freed_q;
      freed_q = int'(cs_freed);
    end
  end

  // buffer halves held for a while after each start
  int hold_left [2] = '{0, 0};
  logic [1:0] busy_seen = '0;
  prc_t descriptors[$];
  int last_start = 0;

  // hold state of each half: 0 none, 1 pending, 2 cut before the next odd line ended
  int hold_state [2] = '{0, 0};
  int hold_prc [2] = '{0, 0};
  int hold_lag_max = 0;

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
      copy_close();
      if (starts >= prc_at.size()) begin
        fail("prod_start beyond the expected precincts");
      end else begin
        f = prc_frame[starts];
        k = prc_index[starts];
        want = '0;
        want.cfg = cfg_of(f);
        want.index = 10'(k);
        want.first = k == 0;
        want.last = last_of(starts);
        if (last_of(starts) && !ln_prc.last) begin
          if (field(f, 3) == 0)
            fail($sformatf("frame %0d: its last precinct %0d started as a middle one", f, k));
          want.last = 1'b0;
          redo_due[starts] = 1;
        end
        want.half = k[0];
        want.force_intra = field(f, 10) != 0 || !(ref_ok_seen[k % 2] && ref_idx_seen[k % 2] == 10'(k));
        descriptors.push_back(want);
        desc_of[starts] = want;
        running_key = 2 * starts;
        if (k >= 1 && suspect_key.exists(running_key - 2))
          suspect_key[running_key] = 1;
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
        if (field(f, 5) == 1 && overrun && !near_cut(f))
          fail("overrun under 1080p60 line timing");
        if (k >= 2 && field(f, 8) >= 9 * width_of(f) / 2 && !overrun)
          fail("a start behind a held half without overrun");
        if (half_busy[k % 2] && hold_left[k % 2] > 1)
          fail("start on a busy half");
        half_busy[k % 2] <= 1'b1;
        hold_left[k % 2] <= draw(field(f, 8), field(f, 9));
        busy_seen <= '0;

        if (!ln_prc.last) begin
          if (hold_state[0] != 0 || hold_state[1] != 0)
            fail("a middle start while another precinct is pending");
          hold_state[k % 2] = 1;
          hold_prc[k % 2] = starts;
        end

        // copies go slower outside the frames whose rates are checked
        if (field(f, 5) == 2 && field(f, 7) == 0 || field(f, 5) == 1 && !near_cut(f)) begin
          copy_pct = draw(60, 100);
          gap_pct = 0;
        end else begin
          copy_pct = draw(0, 3) == 0 ? draw(2, 10) : draw(20, 100);
          gap_pct = draw(0, 3) == 0 ? draw(40, 90) : draw(0, 20);
        end
        if (!ln_prc.last && k >= 1) begin
          copy_on = 1;
          copy_src = starts - 1;
          copy_i = 0;
        end
      end
      last_start = cycle;
      starts++;
      overruns += overrun;
      missing += ref_missing;
    end else if (overrun || ref_missing) begin
      fail("overrun or ref_missing without prod_start");
    end
  end

  // The second production begins where the descriptor gets its last mark without a
  // prod_start, which the checks below take as its start.
  logic       prc_last_q = 1'b0;
  logic [1:0] hm_free_q = 2'b11;
  bit         drop_given [2] = '{0, 0};
  int         drop_given_at [2] = '{0, 0};
  int         drop_wait [2] = '{-1, -1};
  int         drops = 0;

  always @(posedge clk) begin
    bit begin_redo;
    prc_last_q <= ln_prc.last;
    hm_free_q <= hm_free;
    drop_done <= 1'b0;
    begin_redo = ln_prc.last && !prc_last_q && !prod_start && rst_n;
    if (running_key >= 0 && u_vdwt.e_take && !u_vdwt.e_chroma && !u_vdwt.redo && u_vdwt.x1_use != u_vdwt.x1)
      suspect_key[running_key] = 1;
    if (flush) begin
      running_key = -1;
      hold_state = '{0, 0};
      drop_given = '{0, 0};
      drop_wait = '{-1, -1};
    end else begin
      if (begin_redo) begin
        int h;
        int p;
        h = hold_state[0] == 2 ? 0 : hold_state[1] == 2 ? 1 : -1;
        if (h < 0)
          fail("a second production without a cut after a pending precinct");
        else begin
          p = hold_prc[h];
          if (!redo_due.exists(p))
            fail($sformatf("precinct %0d produced again although not its frame's last", p));
          if (!drop_given[h])
            fail("second production before drop_done");
          if (!hm_free_q[h])
            fail("second production before the histogram macro of its half is clear");
          if (pack_value.size() != 0 || store_valid || credit != COPY_CREDITS)
            fail("second production with copy values not yet in RB4");
          if (!first_done.exists(p))
            fail("second production before the first one left the lanes");
          if (code_hold[h])
            fail("code_hold still high at the second production");
          copy_close();
          redo_begun[p] = 1;
          running_key = 2 * p + 1;
          if (suspect_key.exists(2 * p) && field(prc_frame[p], 2) % 2 == 1 || prc_index[p] >= 1 && suspect_key.exists(2 * p - 2))
            suspect_key[running_key] = 1;
          redos++;
          redos_full += field(prc_frame[p], 2) % 2;
          if (prc_index[p] < 3)
            redo_index[prc_index[p]]++;
          if (prc_index[p] >= 1) begin
            read_on = 1;
            read_src = p - 1;
            read_j = 0;
            back_j = 0;
            return_i = 0;
          end
          hold_state[h] = 0;
          drop_given[h] = 0;
          half_busy[h] <= 1'b1;
          hold_left[h] <= 3 * width_of(prc_frame[p]) / 2 + draw(field(prc_frame[p], 8), field(prc_frame[p], 9));
        end
      end

      for (int h = 0; h < 2; h++) begin
        int p;
        int f;
        int k;
        p = hold_prc[h];
        f = prc_frame[p];
        k = prc_index[p];
        if (hold_state[h] == 1) begin
          if (line_end_at.exists(line_key(f, 2 * k + 3))) begin
            if (!code_hold[h]) begin
              if (cycle - line_end_at[line_key(f, 2 * k + 3)] > hold_lag_max)
                hold_lag_max = cycle - line_end_at[line_key(f, 2 * k + 3)];
              hold_state[h] = 0;
            end else if (cycle > line_end_at[line_key(f, 2 * k + 3)] + HOLD_LAG) begin
              fail($sformatf("code_hold[%0d] still high %0d cycles after line %0d ended", h, HOLD_LAG, 2 * k + 3));
              hold_state[h] = 0;
            end
          end else if (cut_at.exists(f)) begin
            hold_state[h] = 2;
          end else if (!code_hold[h]) begin
            fail($sformatf("code_hold[%0d] low before line %0d of precinct %0d ended", h, 2 * k + 3, k));
          end
        end
        if (hold_state[h] == 2 && !code_hold[h] && !begin_redo)
          fail($sformatf("code_hold[%0d] low before the second production of precinct %0d", h, k));
        if (hold_state[h] == 0 && code_hold[h] && !begin_redo)
          fail($sformatf("code_hold[%0d] high without a pending precinct", h));

        // coder stand-in
        if (code_drop[h]) begin
          if (hold_state[h] != 2)
            fail($sformatf("code_drop[%0d] without a cut after a pending precinct", h));
          if (drop_given[h] && cycle > drop_given_at[h] + 1)
            fail($sformatf("code_drop[%0d] still high after drop_done", h));
          if (code_drop[1 - h])
            fail("code_drop on both halves");
        end
        if (hold_state[h] == 2 && code_drop[h] && !drop_given[h] && first_done.exists(p)) begin
          if (drop_wait[h] < 0)
            drop_wait[h] = draw(1, 600);
          else if (drop_wait[h] > 0)
            drop_wait[h]--;
          else begin
            drop_done <= 1'b1;
            drop_given[h] = 1;
            drop_given_at[h] = cycle;
            drop_wait[h] = -1;
            drops++;
          end
        end
      end
    end
  end

  // histogram macro clear
  int hm_fall [2] = '{-1, -1};
  int hm_rise [2] = '{-1, -1};

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (hm_fall[h] == 0) begin
        hm_free[h] <= 1'b0;
        hm_fall[h] = -1;
        hm_rise[h] = draw(50, 800);
      end else if (hm_fall[h] > 0) begin
        hm_fall[h]--;
      end
      if (hm_rise[h] == 0) begin
        hm_free[h] <= 1'b1;
        hm_rise[h] = -1;
      end else if (hm_rise[h] > 0) begin
        hm_rise[h]--;
      end
    end
  end

  // Lane checker. The first production of a precinct produced again is checked for its
  // chroma rows and descriptor only.
  always @(posedge clk) begin
    ln_ready <= draw(0, 99) >= stall_pct;
  end

  initial begin : lanes
    wait (prc_at.size() > 0 || source_done);
    for (int p = 0; p < prc_at.size(); p++) begin
      int f;
      int width;
      bit again;
      f = prc_frame[p];
      width = width_of(f);
      stall_pct = field(f, 7);
      again = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int row = 0; row < 2; row++) begin
          int count;
          count = row == 0 ? width : width / 2;
          for (int i = 0; i < count; i++) begin
            logic [11:0] want0;
            logic [11:0] want1;
            do
              @(posedge clk);
            while (!(ln_valid && ln_ready));
            if (row == 0 && i == 0) begin
              if (pass == 0) begin
                if (descriptors.size() == 0)
                  fail("lane data before prod_start");
                else if (ln_prc !== descriptors.pop_front())
                  fail($sformatf("precinct %0d descriptor", p));
                again = redo_due.exists(p);
              end else begin
                prc_t want;
                want = desc_of[p];
                want.last = 1'b1;
                if (!redo_begun.exists(p))
                  fail($sformatf("precinct %0d: lanes of a second production that did not begin", p));
                if (ln_prc !== want)
                  fail($sformatf("precinct %0d: descriptor of the second production", p));
              end
            end
            want0 = 12'(sample(p, 2 * row, i));
            want1 = 12'(sample(p, 2 * row + 1, i));
            if ((row == 1 || !again || pass == 1) && (ln_data0 !== want0 || ln_data1 !== want1))
              data_fail(row == 0 ? 2 * p + pass : -1, pass == 1 && prc_index[p] == 0 && field(f, 2) % 2 == 1 ? p : -1, $sformatf("precinct %0d (frame %0d index %0d%s) row %0d sample %0d: %0d %0d, expected %0d %0d",
                             p, f, prc_index[p], pass == 1 ? ", produced again" : "", row, i,
                             $signed(ln_data0), $signed(ln_data1), $signed(want0), $signed(want1)));
            if (ln_first !== (i == 0) || ln_last !== (i == count - 1) || ln_chroma !== (row == 1))
              fail($sformatf("precinct %0d row %0d sample %0d flags", p, row, i));
          end
        end
        if (hm_fall[prc_index[p] % 2] < 0 && hm_rise[prc_index[p] % 2] < 0)
          hm_fall[prc_index[p] % 2] = draw(20, 100);
        if (pass == 0)
          first_done[p] = 1;
        if (!again)
          break;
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
    for (int p = 0; p < prc_at.size(); p++)
      if (last_of(p) && field(prc_frame[p], 18) != 0 && !redo_begun.exists(p))
        fail($sformatf("frame %0d: precinct %0d was not produced again", prc_frame[p], prc_index[p]));
    $display("precincts %0d, overruns %0d, ref_missing %0d, aborts %0d", checked, overruns, missing, aborts);
    $display("produced again %0d (%0d after a cut inside the odd line, k = 0, 1, 2: %0d %0d %0d), decisions dropped %0d",
             redos, redos_full, redo_index[0], redo_index[1], redo_index[2], drops);
    $display("copy values %0d, words written %0d (%0d partial), read back %0d, highest address %0d, fewest credits %0d",
             copy_values, copy_writes, copy_partial, copy_reads, copy_top, credit_low);
    $display("fewest cycles from the last copy value of a row to the first of the next %0d", row_gap);
    $display("code_hold fell at most %0d cycles after the next odd line ended", hold_lag_max);
    $display("words substituted after a cut %0d, cycles a write waited for a cut %0d", substituted, held);
    if (substituted == 0 || held == 0)
      fail("the cut line paths were not exercised");
    if (redos_full == 0 || redos_full == redos || redo_index[0] == 0 || redo_index[1] == 0 || redo_index[2] == 0)
      fail("the second productions did not cover both cut lines and k = 0, 1 and 2");
    if (drops != redos)
      fail($sformatf("%0d decisions dropped for %0d second productions", drops, redos));
    if (copy_top != 392 || copy_reads == 0 || copy_partial == 0 || credit_low != 0)
      fail("the copy did not reach the top of its RB4 area, end a row in a partial word, run out of credits or get read back");
    $display("widest precinct interval at W = 1920, always-valid source: %0d cycles", interval_max);
    if (overruns == 0)
      fail("no precinct waited for a half");
    foreach (miss_count[name])
      $display("listed miss %s seen %0d times", name, miss_count[name]);
    for (int i = 0, j = 0; i <= misses.len(); i++) begin
      if (i == misses.len() || misses[i] == ",") begin
        if (i > j && !miss_count.exists(misses.substr(j, i - 1)))
          fail($sformatf("listed miss %s no longer fails, so its row must go", misses.substr(j, i - 1)));
        j = i + 1;
      end
    end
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
