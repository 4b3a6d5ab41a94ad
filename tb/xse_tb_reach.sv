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

  task automatic reach_wide();
    reach_clamp();
  endtask
