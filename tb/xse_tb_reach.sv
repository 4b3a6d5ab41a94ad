  // BIST start

  task automatic start_bist();
    logic [23:0] unused;
    u_tdr.write_run(0);
    u_tdr.shift(24'h1, unused);
    u_tdr.finish();
  endtask

  task automatic wait_bist_done(output logic [23:0] tdr);
    int polls;
    for (polls = 0; polls < 400; polls++) begin
      u_tdr.read(tdr);
      if (!tdr[0] && tdr[1])
        break;
    end
    expect_field("BIST done", tdr[1], 1);
    expect_field("BIST fail", tdr[2], 0);
    expect_field("BIST fail_map", tdr[18:3], 0);
  endtask

  // The run bit waits in the data register until a reference packet is open
  // and its sink holds rout_tready low, so the abort finds a beat offered in
  // mid-packet. The beat must transfer unchanged, and one more beat with
  // rout_tlast and zero data closes the packet.
  task automatic reach_rout_abort();
    case_t c;
    logic [23:0] tdr;
    int open_record;
    c = case_by_name("small");
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 12, NEVER);
    fork
      send_video(c, c.frames, line_period2(c), 0);
      send_refs(c, c.frames);
    join_none
    start_bist();
    while (!(u_check.rout_next >= 2 && u_check.rout_open && u_check.rout_words > 20))
      @(posedge clk);
    rout_hold_percent = 100;
    open_record = u_check.rout_next;
    u_tdr.update();
    u_check.start_abort(cycle + 64);
    video_stop = 1;
    refs_stop = 1;
    u_tdr.finish();
    wait_cycles(200);
    if (!rout_tvalid || rout_tlast)
      fail("no reference beat held in mid-packet by the abort");
    rout_hold_percent = 0;
    wait_bist_done(tdr);
    if (u_check.rout_open || u_check.bs_open)
      fail("a packet cut by the abort was never closed");
    if (u_check.rout_next != open_record)
      fail($sformatf("reference packet %0d open at the abort was not cut", open_record));

    wait_cycles(400);
    video_kill = 1;
    refs_kill = 1;
    wait_streams();
    code_frames(c, 2, line_period2(c), 0, NEVER, 30000);
  endtask

  // difference saturation and a short reference

  // For frame 1 the frame buffer sends precinct 0 as one word with
  // rin_tuser and rin_tlast, which is a packet of the wrong length, so that
  // precinct is coded intra and counted in ref_missing. Precinct 1 follows
  // with values 2047, -2048, -2048 and -2048 in place of its first four
  // reference values, as the model damages them for the clamp case, so that
  // its differences saturate both ways. Precinct 2 is sent once precinct 0
  // is being coded, so this case does not rest on the hold of the short
  // packet. Once the four packets are read, rin_tready must stay low.
  task automatic reach_clamp();
    case_t c;
    status_t st;
    word_t saved[$];
    word_t w;
    int words;
    bit dropped;
    bit early_ready;
    c = case_by_name("clamp");
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    code_frames(c, 1, line_period2(c), 0, NEVER, 20000);

    saved = u_check.loop;
    words = u_check.records[0].ref_words;
    saved[words].data[47:0] = 48'h800_800_800_7FF;
    u_check.expect_range(4, 8, NEVER);
    u_check.exact = 1;
    early_ready = 0;
    c.first_frame = 1;
    fork
      send_video(c, 1, line_period2(c), 0);
      begin
        @(negedge clk);
        w.data = '0;
        w.user = 1;
        w.last = 1;
        rin_offer(w, dropped);
        for (int i = words; i < saved.size(); i++) begin
          while (i == 2 * words && u_check.bs_next == 4 && !u_check.bs_open)
            @(negedge clk);
          w = saved[i];
          w.user = 0;
          w.last = i % words == words - 1;
          rin_offer(w, dropped);
        end
        repeat (200) begin
          @(negedge clk);
          #(period_ns / 4.0);
          if (rin_tready)
            early_ready = 1;
        end
      end
    join_none
    wait_complete(20000);
    if (early_ready)
      fail("rin_tready high after every precinct of frame 1 was read");
    expect_field("alternative of frame 1 precinct 0", u_check.alternative[4], 2);
    expect_field("mode of frame 1 precinct 1", u_check.records[5].diff, 1);
    read_status(st);
    check_counts(st, 2, 8, 7);
    expect_field("status ref_missing", st.ref_missing, 1);
    u_check.exact = 0;
  endtask

  // a frame of one beat

  // The first beat of a frame also carries vid_tlast, so the frame starts
  // and is cut at once by a line error, with no precinct.
  task automatic reach_empty_frame();
    case_t c;
    status_t st;
    bit dropped;
    c = case_by_name("tiny");
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 2, NEVER);
    fork
      send_refs(c, 1);
    join_none
    @(negedge clk);
    video_offer(beat(c, 0, 0, 0), 1, 1, dropped);
    wait_cycles(200);
    read_status(st);
    expect_field("status line_errors", st.line_errors, 1);
    expect_field("status frames", st.frames, 1);
    expect_field("status precincts", st.precincts, 0);

    fork
      send_video(c, 1, line_period2(c), 0);
    join_none
    wait_complete(20000);
    read_status(st);
    check_counts(st, 2, 2, 1, 1);
  endtask

  // end of a frame under a held reference output

  // rout_tready falls for 100 cycles once word n of the last reference packet
  // of a frame has transferred. The coder is then stalled with its group
  // pipeline full, and for some n it has just issued the last group, so it
  // waits for a credit with the EOC. A sweep of n keeps that within reach
  // when the pipeline timing moves.
  task automatic reach_eoc_stall();
    case_t c;
    c = case_by_name("tiny");
    for (int n = 26; n <= 33; n++) begin
      watchdog = cycle + 40000;
      reset_all();
      configure(c);
      u_check.load(c);
      u_check.expect_range(0, 2, NEVER);
      fork
        send_video(c, 1, line_period2(c), 0);
        send_refs(c, 1);
      join_none
      while (!(u_check.rout_next == 1 && u_check.rout_open && u_check.rout_words >= n))
        @(posedge clk);
      rout_hold_percent = 100;
      wait_cycles(100);
      rout_hold_percent = 0;
      wait_complete(20000);
    end
  endtask

  // scan mode reset bypass

  // With scan_mode high the test reset reaches the data register without
  // its synchronizer, so a pattern shifted from the first edge after the
  // release comes back whole.
  task automatic reach_scan_reset();
    logic [23:0] pattern;
    logic [23:0] unused;
    logic [23:0] back;
    pattern = 24'hA5C3E1;
    @(negedge tap_tck);
    scan_mode = 1'b1;
    fork
      tap_reset(3);
      begin
        repeat (3) @(posedge tap_tck);
        u_tdr.shift(pattern, unused);
      end
    join
    u_tdr.shift(24'h0, back);
    u_tdr.finish();
    scan_mode = 1'b0;
    if (back != pattern)
      fail($sformatf("pattern shifted from the first edge after a test reset in scan mode: %06x",
                     back));
  endtask

  // cut frames

  // Frame f sends lines[f] whole lines and then extra[f] beats of the next
  // line, which the start of frame f + 1 cuts.
  task automatic send_cut_video(input case_t c, input int lines[], input int extra[],
                                input int period2);
    longint start;
    int beats;
    int n;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    beats = c.width * 3 / 4;
    n = 0;
    @(negedge clk);
    start = cycle;
    for (int f = 0; f < lines.size(); f++)
      for (int y = 0; y <= lines[f]; y++) begin
        if (y == lines[f] && extra[f] == 0)
          break;
        while (cycle < start + longint'(n) * period2 / 2 && !video_kill)
          @(negedge clk);
        n++;
        for (int j = 0; j < (y < lines[f] ? beats : extra[f]); j++) begin
          video_offer(beat(c, f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
        end
      end
    video_busy = 0;
  endtask

  // Each frame but the last is cut by the next frame start at another kind
  // of line: inside the luma of an even line, after a whole even line, inside
  // an odd line and inside the chroma of an even line. The precincts of the
  // last frame that the cut frame before it never coded have no reference.
  task automatic reach_cut_lines();
    case_t c;
    status_t st;
    int lines[] = '{6, 7, 7, 6, 16};
    int extra[] = '{40, 0, 100, 150, 0};
    int records;
    c = case_by_name("cut");
    watchdog = cycle + 80000;
    reset_all();
    configure(c);
    u_check.load(c);
    records = u_check.record_count;
    u_check.expect_range(0, records, NEVER);
    refs_frame_sync = 1;
    refs_frames_base = frames_started;
    fork
      send_cut_video(c, lines, extra, line_period2(c));
      send_refs(c, c.frames);
    join_none
    wait_complete(60000);
    refs_frame_sync = 0;
    read_status(st);
    check_counts(st, c.frames, records, records - 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status ref_missing", st.ref_missing, 5);
    expect_field("status budget_errors", st.budget_errors, 0);
  endtask

  task automatic reach_mbist();
    reach_rout_abort();
    reach_scan_reset();
    reach_cut_lines();
  endtask

  task automatic reach_wide();
    reach_clamp();
    reach_empty_frame();
    reach_eoc_stall();
  endtask
