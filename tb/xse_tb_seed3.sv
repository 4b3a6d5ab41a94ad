  // The reference sink holds rout_tready low for hold_cycles from the first
  // word of record hold_record. A later precinct then has to wait for its
  // buffer half, and the wait may show only in overruns and vid_tready, never
  // in the packets.
  task automatic reference_sink_hold(input string name, input int hold_record, input int hold_cycles);
    case_t c;
    status_t st;
    int precincts;
    longint held_from;
    int video_waits;
    c = case_by_name(name);
    precincts = coded_precincts(c);
    reset_all();
    watchdog = cycle + hold_cycles + 40000;
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, precincts, NEVER);
    fork
      send_video(c, 1, line_period2(c), 0);
      send_refs(c, 1);
    join_none

    while (!(u_check.rout_next == hold_record && u_check.rout_open) && u_check.rout_next <= hold_record)
      @(posedge clk);
    if (u_check.rout_next != hold_record)
      fail($sformatf("reference packet %0d ended before the hold", hold_record));
    rout_hold_percent = 100;
    held_from = cycle;
    video_waits = 0;
    repeat (hold_cycles) begin
      @(posedge clk);
      if (vid_tvalid && !vid_tready)
        video_waits++;
    end
    rout_hold_percent = 0;

    wait_complete(hold_cycles + 20000);
    read_status(st);
    check_counts(st, 1, precincts, precincts - 1);
    $display("reference sink held from cycle %0d for %0d cycles: %0d overruns, %0d cycles of video waiting",
             held_from, hold_cycles, st.overruns, video_waits);
    if (st.overruns == 0)
      fail("reference sink held: no production start waited for its buffer half");
    if (video_waits == 0)
      fail("reference sink held: vid_tready never held the video back");
    expect_field("status ref_missing", st.ref_missing, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
  endtask
