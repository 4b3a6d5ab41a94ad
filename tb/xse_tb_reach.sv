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
  // is being coded, because a short packet leaves its half free, and a
  // packet written there before the production start of precinct 0 is lost.
  task automatic reach_clamp();
    case_t c;
    status_t st;
    word_t saved[$];
    word_t w;
    int words;
    bit dropped;
    c = case_by_name("clamp");
    reset_all();
    configure(c);
    u_check.load(c);
    code_frames(c, 1, line_period2(c), 0, NEVER, 20000);

    saved = u_check.loop;
    words = u_check.records[0].ref_words;
    saved[words].data[47:0] = 48'h800_800_800_7FF;
    u_check.expect_range(4, 8, NEVER);
    u_check.forced_record = 4;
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
      end
    join_none
    wait_complete(20000);
    expect_field("alternative of frame 1 precinct 0", u_check.alternative[4], 2);
    expect_field("mode of frame 1 precinct 1", u_check.records[5].diff, 1);
    read_status(st);
    check_counts(st, 2, 8, 7);
    expect_field("status ref_missing", st.ref_missing, 1);
  endtask

  task automatic reach_mbist();
    reach_rout_abort();
  endtask

  task automatic reach_wide();
    reach_clamp();
  endtask
