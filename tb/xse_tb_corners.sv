  // The bitstream sink holds off for hold_cycles from the start of record
  // hold_record, so that the production of a later precinct waits for its
  // buffer half. Ownership, not a timer, decides, so every packet stays as
  // the model gives it and the wait shows only in the overrun counter.
  task automatic sink_overrun(input string name, input int hold_record, input int hold_cycles);
    case_t c;
    status_t st;
    longint held_from;
    c = case_by_name(name);
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, c.frames * coded_precincts(c), NEVER);
    fork
      send_video(c, c.frames, line_period2(c), 0);
      send_refs(c, c.frames);
    join_none

    wait_packet_open(hold_record);
    bs_hold_percent = 100;
    held_from = cycle;
    wait_cycles(hold_cycles);
    bs_hold_percent = 0;
    wait_complete(hold_cycles + 40000);
    read_status(st);
    check_counts(st, c.frames, c.frames * coded_precincts(c), c.frames * coded_precincts(c) - 1);
    $display("bitstream held from cycle %0d for %0d cycles: %0d overruns", held_from,
             hold_cycles, st.overruns);
    if (st.overruns == 0)
      fail("no production start waited for its buffer half");
    expect_field("status ref_missing", st.ref_missing, 0);
  endtask

  // Case coarse has gain 3 on every band and the minimum legal budget, so most
  // precincts fit at setting 5 with no bit to spare, where T = 8 and each band
  // cost comes from lane 1 of its histogram word 2. Case bars has groups with
  // a count of 10 in precinct 1, coded at setting 9, where the length pass
  // takes lane 2 of word 2.
  task automatic code_case(input string name);
    case_t c;
    status_t st;
    c = case_by_name(name);
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    code_frames(c, c.frames, line_period2(c), 0, NEVER, 20000);
    read_status(st);
    check_counts(st, c.frames, c.frames * coded_precincts(c), c.frames * coded_precincts(c) - 1);
    expect_field("status budget_errors", st.budget_errors, 0);
  endtask

  // The reference packet of an odd precinct is sent only once that precinct's
  // bitstream packet has started, so it arrives after its production start.
  // The block drops it at once and codes the precinct intra, and the packet of
  // the precinct after next must still be in time for its own production.
  task automatic late_reference(input string name, input int record);
    case_t c;
    status_t st;
    c = case_by_name(name);
    watchdog = cycle + 60000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, c.frames * coded_precincts(c), NEVER);
    u_check.exact = 1;
    refs_late_record = record;
    fork
      send_video(c, c.frames, line_period2(c), 0);
      send_refs(c, c.frames);
    join_none
    wait_complete(40000);
    refs_late_record = -1;
    read_status(st);
    expect_field("status frames", st.frames, c.frames);
    expect_field("status precincts", st.precincts, c.frames * coded_precincts(c));
    expect_ref_missing(st);
    expect_field("status ref_missing", st.ref_missing, 1);
    u_check.exact = 0;
  endtask
