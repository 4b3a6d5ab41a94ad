  // reference input against the production start and the coder

  // The packet of precinct 0 of frame 2, which opens with rin_tuser, waits
  // until that precinct's bitstream packet has begun. It must be dropped at
  // once, so that the packets behind it still come in time.
  task automatic late_first_packet();
    case_t c;
    status_t st;
    c = case_by_name("refback");
    c.frames = 3;
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 12, NEVER);
    u_check.exact = 1;
    refs_late_record = u_check.first_of(2);
    fork
      send_video(c, 3, line_period2(c), 0);
      send_refs(c, 3);
    join_none
    wait_complete(35000);
    refs_late_record = -1;
    read_status(st);
    check_counts(st, 3, 12, 11);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("late first packet: %0d precincts in the free window", u_check.free_total));
    finish_refhold("iiii dddd iddd", 1);
  endtask

  // The reference sink stops the coder inside frame 1 precinct 0 while the
  // packet of precinct 2 waits for half 0, so that packet may be written only
  // behind the coder. Lines come at twice the 1080p60 period, so the coder
  // still ends before line 6 and every reference outcome stays decided.
  task automatic refill_held_coder(input int hold_words, input int hold_cycles);
    case_t c;
    status_t st;
    int held;
    longint held_from;
    longint taken;
    c = case_by_name("wide");
    watchdog = cycle + 90000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 8, NEVER);
    u_check.exact = 1;
    held = u_check.first_of(1);
    fork
      send_video(c, 2, 2 * line_period2(c), 0);
      send_refs(c, 2);
    join_none

    while (!(u_check.rout_next == held && u_check.rout_open && u_check.rout_words >= hold_words)
           && u_check.rout_next <= held)
      @(posedge clk);
    if (u_check.rout_next != held)
      fail($sformatf("reference packet %0d ended before the hold", held));
    rout_hold_percent = 100;
    held_from = cycle;
    taken = rin_words;
    wait_cycles(hold_cycles);
    rout_hold_percent = 0;
    $display("reference sink held from cycle %0d for %0d cycles after %0d words: %0d reference words taken meanwhile",
             held_from, hold_cycles, hold_words, rin_words - taken);

    wait_complete(80000);
    read_status(st);
    check_counts(st, 2, 8, 7);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("held coder: %0d precincts in the free window", u_check.free_total));
    finish_refhold("iiii dddd", 0);
  endtask
