  // frames cut inside a line pair

  localparam int CUT_USER = 0;
  localparam int CUT_EARLY = 1;
  localparam int CUT_LATE = 2;
  localparam int CUT_RESUME = 3;
  localparam int CUT_WAIT = 3000;

  function automatic string cut_name(int kind);
    case (kind)
      CUT_USER: return "vid_tuser";
      CUT_EARLY: return "vid_tlast early";
      CUT_LATE: return "vid_tlast late";
      default: return "no cut";
    endcase
  endfunction

  // Frame n sends whole lines and then beats of the next line. A cut by line
  // error adds one beat, with vid_tlast early or without it on the last beat
  // of the line. A cut by vid_tuser is the first beat of the next frame, which
  // the caller sends, and CUT_RESUME sends the rest of the frame instead. With
  // pause set the source stops there for CUT_WAIT cycles, and precinct k of
  // record k_record may send nothing meanwhile, because the block codes it
  // only once its next odd line has ended or the frame is cut. The source also
  // stops for gap cycles after the first beat of the frame.
  task automatic send_cut(input case_t c, input int n, input int lines, input int beats,
                          input int kind, input bit pause, input int k_record,
                          input int period2, input int gap = 0);
    longint start;
    bit dropped;
    int line_beats;
    video_busy = 1;
    video_stop = 0;
    video_kill = 0;
    line_beats = c.width * 3 / 4;
    @(negedge clk);
    start = cycle;
    for (int y = 0; y <= lines; y++) begin
      while (cycle < start + longint'(y) * period2 / 2 && !video_kill)
        @(negedge clk);
      for (int j = 0; j < (y < lines ? line_beats : beats); j++) begin
        video_offer(beat(c, n, y, j), j == line_beats - 1, y == 0 && j == 0, dropped);
        if (dropped) begin
          video_busy = 0;
          return;
        end
        if (y == 0 && j == 0)
          repeat (gap) @(negedge clk);
      end
    end

    if (pause) begin
      wait_cycles(CUT_WAIT);
      if (u_check.bs_next > k_record || (u_check.bs_next == k_record && u_check.bs_open)
          || u_check.rout_next > k_record || (u_check.rout_next == k_record && u_check.rout_open))
        fail($sformatf("frame %0d: precinct %0d sent while the source paused in line %0d",
                       n, u_check.records[k_record].index, lines));
      @(negedge clk);
    end

    if (kind == CUT_EARLY)
      video_offer(beat(c, n, lines, beats), 1, 0, dropped);
    if (kind == CUT_LATE)
      video_offer(beat(c, n, lines, beats), 0, 0, dropped);
    for (int y = lines; kind == CUT_RESUME && y < c.lines && !dropped; y++) begin
      while (cycle < start + longint'(y) * period2 / 2 && !video_kill)
        @(negedge clk);
      for (int j = y == lines ? beats : 0; j < line_beats && !dropped; j++)
        video_offer(beat(c, n, y, j), j == line_beats - 1, 0, dropped);
    end
    video_busy = 0;
  endtask

  // The first frame after a core reset gets zero references for its coded
  // precincts, and each later one the packets that rout gave for the frame
  // before, sent once it has started. The last word of record late_record's
  // packet waits until 20 cycles after the fourth luma beat of line 2k+2 of
  // that record, which is after its production start.
  task automatic send_cut_refs(input int zero_packets, input int packets, input int words,
                               input int frames_before, input int frames = 2,
                               input int late_record = -1);
    word_t w;
    bit dropped;
    int late_frame;
    int late_index;
    refs_busy = 1;
    refs_stop = 0;
    refs_kill = 0;
    late_frame = late_record < 0 ? -1 : u_check.records[late_record].frame
                                        - u_check.records[u_check.first].frame;
    late_index = late_record < 0 ? -1 : u_check.records[late_record].index;
    @(negedge clk);
    for (int n = 0; n < frames; n++) begin
      while (n > 0 && frames_started - frames_before < n + 1 && !refs_stop && !refs_kill)
        @(negedge clk);
      for (int k = 0; k < (n == 0 ? zero_packets : packets); k++)
        for (int i = 0; i < words; i++) begin
          w.data = '0;
          while (n > 0 && u_check.loop.size() == 0 && !refs_stop && !refs_kill)
            @(negedge clk);
          while (n == late_frame && k == late_index && i == words - 1 && !refs_stop && !refs_kill
                 && (u_check.lines_ready[late_record] == 0
                     || cycle < u_check.lines_ready[late_record] + 20))
            @(negedge clk);
          if (refs_stop || refs_kill) begin
            refs_busy = 0;
            return;
          end
          if (n > 0)
            w = u_check.loop.pop_front();
          w.user = k == 0 && i == 0;
          w.last = i == words - 1;
          rin_offer(w, dropped);
          if (dropped) begin
            refs_busy = 0;
            return;
          end
        end
    end
    refs_busy = 0;
  endtask

  // how the last precinct of a cut frame was sent
  function automatic string cut_ending(int k_record);
    if (u_check.alternative[k_record] == 0)
      return "precinct not sent as recorded";
    if (u_check.records[k_record].cut)
      return $sformatf("precinct %0d closed at its pair with EOC, first beat %0d cycles after the cut",
                       u_check.records[k_record].index,
                       u_check.bs_first[k_record] - u_check.cut_beat[k_record]);
    return $sformatf("precinct %0d closed at its pair with EOC as the last precinct",
                     u_check.records[k_record].index);
  endfunction

  // records of frames first to last
  task automatic frame_span(input int first, input int last, output int lo, output int hi);
    lo = u_check.first_of(first);
    hi = lo;
    for (int f = first; f <= last; f++)
      hi += u_check.frame_records(f);
  endtask

  task automatic cut_start(input case_t c, input int first, input int last, output int lo,
                           output int hi);
    watchdog = cycle + 60000;
    reset_all();
    configure(c);
    u_check.load(c);
    frame_span(first, last, lo, hi);
    u_check.expect_range(lo, hi, NEVER);
    u_check.exact = 1;
  endtask

  // Frames 2 part and 2 part + 1 of case name from a core reset: the frame cut
  // after whole lines and beats, as the case gives it, and the whole frame
  // after it. Every packet, the EOC in the last packet of the cut frame and
  // the status counts are checked.
  task automatic cut_pair(input string name, input int part, input int lines, input int beats,
                          input int kind, input bit pause);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    string paused;
    c = case_by_name(name);
    c.first_frame = 2 * part;
    next = c;
    next.first_frame = 2 * part + 1;
    cut_start(c, 2 * part, 2 * part + 1, lo, hi);
    k_record = lo + u_check.frame_records(2 * part) - 1;
    frames_before = frames_started;
    fork
      begin
        send_cut(c, 2 * part, lines, beats, kind, pause, k_record, line_period2(c));
        send_video(next, 1, line_period2(c), 0);
      end
      send_cut_refs(k_record + 1 - lo, k_record + 1 - lo, u_check.records[lo].ref_words,
                    frames_before);
    join_none
    wait_complete(40000);
    paused = pause ? ", source paused before the cut" : "";
    $display("%s frame %0d, cut by %s after %0d lines and %0d beats%s: %s", name, 2 * part,
             cut_name(kind), lines, beats, paused, cut_ending(k_record));
    read_status(st);
    check_counts(st, 2, hi - lo, hi - 1, kind == CUT_USER ? 0 : 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    expect_field("status ref_missing", st.ref_missing, hi - k_record - 1 - (k_record + 1 - lo));
    wait_streams();
    u_check.exact = 0;
  endtask

  task automatic hold_sinks(input bit hold);
    bs_hold_percent = hold ? 100 : 0;
    rout_hold_percent = hold ? 100 : 0;
  endtask

  // Both sinks hold off from the first bitstream packet of the cut frame until
  // 300 cycles after the cut. In frames 0 and 15 precinct 2 then waits for its
  // buffer half past the cut and closes the frame at the pair with EOC, as a
  // last precinct. In frame 11 precinct 1 starts before the cut and is
  // produced again and coded after it. With reference_end the sinks do not
  // hold, the cut follows at once, and the reference sink alone holds off for
  // 300 cycles once the bitstream packet of precinct k, with its EOC, has
  // ended before the last words of its reference packet. With resized the
  // next frame is 128 x 4.
  task automatic cut_held(input int n, input int lines, input int beats, input int overruns,
                          input bit reference_end, input bit resized);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    string held;
    c = case_by_name("cutthen");
    c.first_frame = n;
    next = c;
    next.first_frame = n + 1;
    if (resized) begin
      next.width = 128;
      next.height = 4;
      next.lines = 4;
      next.budget = 100;
    end
    cut_start(c, n, n + 1, lo, hi);
    k_record = lo + u_check.frame_records(n) - 1;
    frames_before = frames_started;
    fork
      begin
        send_cut(c, n, lines, beats, CUT_USER, 0, k_record, line_period2(c));
        send_video(next, 1, line_period2(next), 0);
      end
      send_cut_refs(k_record + 1 - lo, resized ? 0 : k_record + 1 - lo,
                    u_check.records[lo].ref_words, frames_before);
      begin
        while (resized && frames_started == frames_before)
          @(posedge clk);
        if (resized)
          configure(next);
      end
    join_none
    if (reference_end) begin
      while (u_check.bs_next <= k_record)
        @(posedge clk);
      if (u_check.rout_next > k_record)
        fail($sformatf("frame %0d: the reference packet of precinct %0d ended with its bitstream packet",
                       n, u_check.records[k_record].index));
      rout_hold_percent = 100;
    end else begin
      wait_packet_open(lo);
      hold_sinks(1);
      while (frames_started - frames_before < 2)
        @(posedge clk);
    end
    wait_cycles(300);
    hold_sinks(0);
    wait_complete(40000);
    held = reference_end ? "reference sink held after the bitstream packet of the last precinct"
                         : "sinks held";
    $display("cutthen frame %0d, cut by vid_tuser after %0d lines and %0d beats, %s: %s",
             n, lines, beats, held, cut_ending(k_record));
    read_status(st);
    check_counts(st, 2, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, overruns);
    expect_field("status budget_errors", st.budget_errors, 0);
    expect_field("status ref_missing", st.ref_missing,
                 resized ? 0 : hi - k_record - 1 - (k_record + 1 - lo));
    wait_streams();
    u_check.exact = 0;
  endtask

  // Frame 3 is cut and sends the new size, so frame 4 starts at 128 x 4, intra,
  // with its own picture header.
  task automatic cut_resize();
    case_t c;
    case_t b;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    c = case_by_name("cutthen");
    c.first_frame = 2;
    b = c;
    b.width = 128;
    b.height = 4;
    b.lines = 4;
    b.budget = 100;
    b.first_frame = 4;
    cut_start(c, 2, 4, lo, hi);
    k_record = u_check.first_of(3) + u_check.frame_records(3) - 1;
    frames_before = frames_started;
    fork
      begin
        send_video(c, 1, line_period2(c), 0);
        send_cut(c, 3, 5, 20, CUT_USER, 0, k_record, line_period2(c));
        send_video(b, 1, line_period2(b), 0);
      end
      send_cut_refs(u_check.frame_records(2), u_check.frame_records(3),
                    u_check.records[lo].ref_words, frames_before);
    join_none
    while (frames_started - frames_before < 2)
      @(posedge clk);
    configure(b);
    wait_complete(40000);
    $display("cutthen frame 3, cut by vid_tuser after 5 lines and 20 beats, then 128 x 4: %s",
             cut_ending(k_record));
    read_status(st);
    check_counts(st, 3, hi - lo, hi - 1);
    expect_field("status cfg_budget", st.cfg_budget, b.budget);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    wait_streams();
    u_check.exact = 0;
  endtask

  // Frame n is cut inside an odd line and sends its EOC. Frame n + 1 is sent
  // with its lines back to back and cut on the first beat of line 5 by a line
  // error, and BIST starts at that beat, before precinct 1 has been coded.
  // With reset set the source pauses before the cut, during which precinct 1
  // may not be sent, and a core reset follows the cut in the next cycle.
  // Either abort ends the frame, and the frame after it starts intra with SOC.
  task automatic cut_abort(input int n, input bit reset);
    case_t c;
    case_t next;
    status_t st;
    logic [23:0] tdr;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    int precincts;
    int cut_before;
    string abort;
    string state;
    c = case_by_name("cutthen");
    c.first_frame = n;
    next = c;
    next.first_frame = n + 2;
    cut_start(c, n, n + 1, lo, hi);
    k_record = hi - 1;
    frames_before = frames_started;
    cut_before = u_check.cut_packets;
    if (!reset)
      start_bist();
    fork
      send_cut_refs(u_check.frame_records(n), u_check.frame_records(n),
                    u_check.records[lo].ref_words, frames_before);
    join_none
    send_cut(c, n, 5, 20, CUT_USER, 0, lo + u_check.frame_records(n) - 1, line_period2(c));
    send_cut(c, n + 1, 5, 0, CUT_EARLY, reset, k_record, reset ? line_period2(c) : 0);
    if (reset) begin
      core_reset(3);
      wait_streams();
      configure(c);
      precincts = 0;
    end else begin
      u_tdr.update();
      u_check.start_abort(cycle + 64);
      video_stop = 1;
      refs_stop = 1;
      u_tdr.finish();
      wait_bist_done(tdr);
      if (u_check.bs_open || u_check.rout_open)
        fail("a packet cut by the abort was never closed");
      precincts = (u_check.bs_next < u_check.rout_next ? u_check.bs_next : u_check.rout_next) - lo;
      wait_cycles(400);
      video_kill = 1;
      refs_kill = 1;
      wait_streams();
    end
    abort = reset ? "core reset" : "BIST";
    if (u_check.bs_next > k_record)
      state = "sent";
    else if (u_check.cut_packets > cut_before)
      state = "cut";
    else
      state = "not sent";
    $display("cutthen frame %0d, cut by vid_tlast early on the first beat of line 5, then %s: precinct 1 %s",
             n + 1, abort, state);

    frame_span(n + 2, n + 2, lo, hi);
    u_check.expect_range(lo, hi, NEVER);
    send_video(next, 1, line_period2(c), 0);
    wait_complete(20000);
    read_status(st);
    check_counts(st, reset ? 1 : 3, precincts + hi - lo, hi - 1, reset ? 0 : 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    u_check.exact = 0;
  endtask

  // Case cuttwo: frame 0 is cut inside line 4 after precinct 1 has started,
  // and frame 1 inside line 2 after its precinct 0 has started. Both sinks
  // hold from the end of precinct 0 of frame 0 until 100 cycles after the
  // second cut, so that precinct 1 of frame 0 is still unsent when frame 1 is
  // cut. Each frame's last precinct is closed at its pair and ends with its
  // own EOC, and frame 2 gets the packet of precinct 0 only.
  task automatic cut_two();
    case_t c;
    status_t st;
    int lo;
    int hi;
    int base;
    int lines[] = '{4, 2, 8};
    int extra[] = '{10, 10, 0};
    int none[];
    bit never[];
    c = case_by_name("cuttwo");
    c.frames = 3;
    c.lines = 4;
    cut_start(c, 0, 2, lo, hi);
    base = frames_started;
    fork
      send_cut_video(c, lines, extra, line_period2(c));
      send_shaped_refs(c, 3, -1, none, never);
      begin
        while (!(u_check.bs_next > lo && u_check.rout_next > lo) && !video_kill)
          @(negedge clk);
        hold_sinks(1);
        while (frames_started - base < 3 && !video_kill)
          @(negedge clk);
        if (u_check.bs_next != lo + 1)
          fail($sformatf("cuttwo: frame 0 sent %0d packets before frame 1 was cut",
                         u_check.bs_next - lo));
        wait_cycles(100);
        hold_sinks(0);
      end
    join_none
    wait_complete(40000);
    $display("cuttwo frames 0 and 1, sinks held across both cuts: %s, then %s", cut_ending(lo + 1),
             cut_ending(lo + 2));
    read_status(st);
    check_counts(st, 3, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("cuttwo: %0d precincts in the free window", u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 3);
    wait_streams();
    u_check.exact = 0;
  endtask

  // Case cutwin: frame 0 ends after 4 beats of line 4, and the next frame
  // start follows the fourth of them by gap cycles, 2 to 4, where the start
  // of precinct 1 can come before or after the cut. Either way precinct 1 is
  // closed at its pair.
  task automatic cut_window(input int gap);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int sizes[] = '{0, -1};
    bit late[] = '{0, 0};
    c = case_by_name("cutwin");
    next = c;
    next.first_frame = 1;
    c.lines = 4;
    cut_start(c, 0, 1, lo, hi);
    k_record = lo + 1;
    fork
      begin
        send_cut(c, 0, 4, 4, CUT_USER, 0, k_record, line_period2(c));
        repeat (gap - 2)
          @(negedge clk);
        send_video(next, 1, line_period2(c), 0);
      end
      send_shaped_refs(c, 2, 1, sizes, late);
    join_none
    wait_complete(30000);
    if (u_check.cut_beat[k_record] - u_check.lines_ready[k_record] != gap)
      fail($sformatf("cutwin: the cut came %0d cycles after the fourth luma beat of line 4, not %0d",
                     u_check.cut_beat[k_record] - u_check.lines_ready[k_record], gap));
    $display("cutwin frame 0, cut %0d cycles after the fourth luma beat of line 4: %s", gap,
             cut_ending(k_record));
    read_status(st);
    check_counts(st, 2, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("cutwin: %0d precincts in the free window", u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 3);
    wait_streams();
    u_check.exact = 0;
  endtask

  // The line buffer writes a received word only in one cycle of every four.
  // That count starts at the release of the core reset and runs on a clock
  // that the block stops while its video input is idle, so the slot sweep
  // offers a beat in every cycle from the release, without vid_tuser so that
  // the block discards it, and sends the lines of the cut frame back to back.
  // Its only pause lies inside the first word of line 2k+2, where the block
  // holds the partly received word and goes on counting.
  longint release_cycle = 0;
  longint video_low_cycle = 0;
  bit     released = 0;

  always @(posedge clk) begin
    if (!rst_n)
      released <= 0;
    else if (!released) begin
      released <= 1;
      release_cycle <= cycle;
    end
    if (!vid_tvalid)
      video_low_cycle <= cycle;
  end

  localparam int SLOT_PAUSE = 600;

  bit     slot_ready = 0;
  longint slot_cut_plan = 0;
  longint slot_low = 0;
  longint slot_resume = 0;
  longint slot_low_end = 0;

  // Called on the falling edge of the release. The frame starts once the
  // block is configured, and the first word of line 2k+2 waits after two
  // beats until the cycle that puts L at the given alignment. The first beat
  // of the next frame follows L by gap cycles, and its lines, and those of
  // the frames after it, follow at twice the line period of the case, so that
  // precinct k has left before the next frame needs its half.
  task automatic send_slot_video(input case_t c, input case_t next, input int lines,
                                 input int alignment, input int gap, input int following = 1);
    longint origin;
    longint start_at;
    longint planned;
    longint start;
    int beats;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    dropped = 0;
    beats = c.width * 3 / 4;
    origin = cycle;
    start_at = origin + 1200;
    planned = start_at + lines * beats + SLOT_PAUSE;
    planned += (alignment - (planned - origin) % 4 + 4) % 4;
    slot_cut_plan = planned + gap;

    while (cycle < start_at && !dropped)
      video_offer(16'h0, 0, 0, dropped);
    if (!dropped && (cycle != start_at || !slot_ready)) begin
      fail($sformatf("cut slot: frame start in cycle %0d after the release, configured %0d",
                     cycle - origin, slot_ready));
      dropped = 1;
    end

    for (int y = 0; y <= lines && !dropped; y++)
      for (int j = 0; j < (y < lines ? beats : 4) && !dropped; j++) begin
        if (y == lines && j == 2) begin
          slot_low = video_low_cycle;
          while (cycle < planned - 1)
            @(negedge clk);
          slot_resume = cycle;
        end
        video_offer(beat(c, 0, y, j), j == beats - 1, y == 0 && j == 0, dropped);
      end
    slot_low_end = video_low_cycle;
    repeat (gap - 1)
      @(negedge clk);

    start = cycle;
    beats = next.width * 3 / 4;
    for (int f = 1; f <= following; f++)
      for (int y = 0; y < next.lines && !dropped; y++) begin
        while (cycle < start + longint'((f - 1) * next.lines + y) * line_period2(next)
               && !video_kill)
          @(negedge clk);
        for (int j = 0; j < beats && !dropped; j++)
          video_offer(beat(next, f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
      end
    video_busy = 0;
  endtask

  // The frame buffer sends zeros for precincts 0 to k of the cut frame and,
  // once the next frame has started, the rout words of those before k. With
  // wait_k set, the packets of the next frame also wait until the bitstream
  // packet of k has begun.
  task automatic send_slot_refs(input int k, input int k_record, input int words,
                                input bit wait_k);
    word_t w;
    bit dropped;
    int base;
    refs_busy = 1;
    refs_kill = 0;
    base = frames_started;
    @(negedge clk);
    for (int n = 0; n < 2; n++) begin
      while (n > 0 && !refs_kill && (frames_started - base < 2
             || (wait_k && u_check.bs_next < k_record)
             || (wait_k && u_check.bs_next == k_record && !u_check.bs_open)))
        @(negedge clk);
      for (int p = 0; p < k + 1 - n; p++)
        for (int i = 0; i < words; i++) begin
          w.data = '0;
          while (n > 0 && u_check.loop.size() == 0 && !refs_kill)
            @(negedge clk);
          if (refs_kill) begin
            refs_busy = 0;
            return;
          end
          if (n > 0)
            w = u_check.loop.pop_front();
          w.user = p == 0 && i == 0;
          w.last = i == words - 1;
          rin_offer(w, dropped);
          if (dropped) begin
            refs_busy = 0;
            return;
          end
        end
    end
    refs_busy = 0;
  endtask

  // One point of the slot sweep: case cutwin with the half of precinct 1 free,
  // or case cutheld with both sinks held from the frame start to 300 cycles
  // after the cut, so that precinct 0 holds the half of precinct 2 past the
  // cut. The cut is the first beat of the next frame, gap cycles after L, and
  // L lies at the given alignment to the slot count, so that the start of
  // precinct k comes after the cut for some points and before it for others.
  // Precinct k is closed at its pair at every point. The packets of the next
  // frame wait for the bitstream packet of k unless early_refs is set.
  task automatic cut_slot(input bit held, input int gap, input int alignment,
                          input bit early_refs = 0);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int lines;
    longint line_ready;
    longint cut;
    longint released_at;
    c = case_by_name(held ? "cutheld" : "cutwin");
    lines = held ? 6 : 4;
    next = c;
    next.first_frame = 1;
    c.lines = lines;

    watchdog = cycle + 60000;
    hold_sinks(0);
    stop_streams();
    wait_streams();
    u_check.load(c);
    frame_span(0, 1, lo, hi);
    u_check.expect_range(lo, hi, NEVER);
    k_record = lo + lines / 2 - 1;
    slot_ready = 0;
    fork
      begin
        @(negedge clk);
        core_reset(4);
        fork
          send_slot_video(c, next, lines, alignment, gap);
        join_none
      end
      ring_reset(4);
      tap_reset(4);
    join
    released_at = release_cycle;
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
    configure(c);
    u_check.exact = 1;
    hold_sinks(held);
    slot_ready = 1;
    fork
      send_slot_refs(lines / 2 - 1, k_record, u_check.records[lo].ref_words, !early_refs);
    join_none

    if (held) begin
      while (u_check.cut_beat[k_record] == 0 && cycle < watchdog)
        @(posedge clk);
      wait_cycles(300);
      hold_sinks(0);
    end
    wait_complete(40000);

    line_ready = u_check.lines_ready[k_record];
    cut = u_check.cut_beat[k_record];
    if (cut - line_ready != gap)
      fail($sformatf("cut slot: the cut came %0d cycles after L, not %0d", cut - line_ready, gap));
    if ((line_ready - released_at) % 4 != alignment)
      fail($sformatf("cut slot: L in cycle %0d after the release, not at alignment %0d",
                     line_ready - released_at, alignment));
    if (slot_low >= released_at || slot_low_end >= slot_resume)
      fail("cut slot: vid_tvalid low after the release, before the pause in line 2k+2 or after it");
    if (held && u_check.bs_last[lo] <= cut && u_check.rout_last[lo] <= cut)
      fail("cut slot: precinct 0 left before the cut, so the half was not held");
    if (!held && u_check.bs_first[lo] >= line_ready)
      fail("cut slot: the bitstream packet of precinct 0 began after L");

    $display("cut slot, half %s, cut at L + %0d, alignment %0d: %s", held ? "held" : "free",
             gap, alignment, cut_ending(k_record));

    read_status(st);
    check_counts(st, 2, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, held ? 1 : 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("cut slot: %0d precincts in the free window", u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, hi - k_record - 1 - (k_record - lo));
    wait_streams();
    u_check.exact = 0;
  endtask

  task automatic cut_slots();
    for (int held = 0; held < 2; held++)
      for (int gap = 1; gap <= 5; gap++)
        for (int alignment = 0; alignment < 4; alignment++)
          cut_slot(held, gap, alignment);
  endtask

  // Case cutclose at setting 0, where coding is lossless: frames cut by the
  // next frame start inside line 7, early and late, and inside the luma and
  // the chroma of line 6, with the buffer half of precinct 2 free, so that
  // precinct 2 starts before the cut. The records close precinct 2 at its
  // pair, and the model decodes lines 0 to 5 of every such frame exactly from
  // them.
  task automatic cuts_closed();
    int lines[] = '{7, 6, 6, 7};
    int beats[] = '{2, 10, 40, 40};
    for (int part = 0; part < 4; part++)
      cut_pair("cutclose", part, lines[part], beats[part], CUT_USER, 0);
  endtask

  // Frames 3 part to 3 part + 2 of case cutdiff0, cutdiff1 or cutdiff2 from a
  // core reset: the frame cut after whole lines and beats, the same frame cut
  // there again, and a whole frame, the frames after a cut at twice the line
  // period so that precinct k has left before the next frame needs its half.
  // The second cut frame gets the packets of the first once it has started,
  // so its precinct k starts before the cut with its reference complete and
  // is coded by difference, as decided at that start. With late set the last
  // word of that frame's packet of k waits until after the start, so k is
  // coded intra and counted once in ref_missing.
  task automatic cut_diff(input string name, input int part, input int lines, input int beats,
                          input int kind, input bit late);
    case_t c;
    status_t st;
    int lo;
    int hi;
    int k;
    int second;
    int frames_before;
    c = case_by_name(name);
    k = lines / 2 - 1;
    cut_start(c, 3 * part, 3 * part + 2, lo, hi);
    second = lo + 2 * k + 1;
    frames_before = frames_started;
    fork
      for (int f = 0; f < 3; f++)
        send_cut(c, 3 * part + f, f < 2 ? lines : c.lines, f < 2 ? beats : 0,
                 f < 2 ? kind : CUT_RESUME, 0, second, (f == 0 ? 1 : 2) * line_period2(c));
      send_cut_refs(k + 1, k + 1, u_check.records[lo].ref_words, frames_before, 3,
                    late ? second : -1);
    join_none
    wait_complete(60000);
    $display("%s frames %0d to %0d, each cut by %s after %0d lines and %0d beats%s: %s, then %s",
             name, 3 * part, 3 * part + 1, cut_name(kind), lines, beats,
             late ? ", reference of k late" : "", cut_ending(lo + k), cut_ending(second));
    if (u_check.cut_beat[second] - u_check.lines_ready[second] < 5)
      fail($sformatf("%s frame %0d: the cut came %0d cycles after L of precinct %0d, which may start after it",
                     name, 3 * part + 1, u_check.cut_beat[second] - u_check.lines_ready[second], k));
    if (!late && !(u_check.alternative[second] == 1 && u_check.records[second].diff))
      fail($sformatf("%s frame %0d: precinct %0d not coded by difference as decided at its start",
                     name, 3 * part + 1, k));
    read_status(st);
    check_counts(st, 3, hi - lo, hi - 1, kind == CUT_USER ? 0 : 2);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("%s: %0d precincts in the free window", name, u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 3 - k + late);
    wait_streams();
    u_check.exact = 0;
  endtask

  task automatic cuts_diff();
    string names[] = '{"cutdiff0", "cutdiff0", "cutdiff0", "cutdiff0", "cutdiff0",
                       "cutdiff1", "cutdiff1", "cutdiff1", "cutdiff1", "cutdiff1", "cutdiff1",
                       "cutdiff1", "cutdiff2", "cutdiff2", "cutdiff2", "cutdiff2", "cutdiff2",
                       "cutdiff2"};
    int parts[] = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 5, 6, 0, 1, 2, 3, 4, 5};
    int lines[] = '{2, 2, 3, 3, 3, 4, 4, 5, 5, 5, 5, 5, 6, 6, 7, 7, 7, 7};
    int beats[] = '{10, 40, 0, 20, 47, 10, 40, 0, 20, 47, 20, 47, 10, 40, 0, 20, 47, 20};
    int kinds[] = '{CUT_USER, CUT_USER, CUT_USER, CUT_USER, CUT_USER, CUT_USER, CUT_USER,
                    CUT_USER, CUT_USER, CUT_USER, CUT_USER, CUT_LATE, CUT_USER, CUT_USER,
                    CUT_USER, CUT_USER, CUT_USER, CUT_EARLY};
    bit late[] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 18; i++)
      cut_diff(names[i], parts[i], lines[i], beats[i], kinds[i], late[i]);
  endtask

  // time from the cut to the first beat of precinct 1 in cut_again
  longint redo_gap = 0;

  // Case cutredo, frames 3 part to 3 part + 2 from a core reset: a whole
  // frame, then the frame cut inside line 5 by the start of a frame of a few
  // beats, which a second cut ends (the next frame start, or an early
  // vid_tlast on its third beat), then a whole frame without reference
  // packets. The source stops for delay cycles after the first beat of the
  // short frame, so that the second cut comes that much later. It must be
  // taken before precinct 1 of the cut frame, which is produced again after
  // the first cut, has begun to leave. Without a delay the task records the
  // time from the cut to that first beat in redo_gap.
  task automatic cut_again(input int part, input int kind, input int delay);
    case_t c;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    longint second_cut;
    int frame_lines[] = '{8, 5, 0, 8};
    int frame_beats[] = '{0, 20, 2, 0};
    c = case_by_name("cutredo");
    cut_start(c, 3 * part, 3 * part + 2, lo, hi);
    k_record = lo + 5;
    frames_before = frames_started;
    fork
      for (int f = 0; f < 4; f++)
        send_cut(c, 3 * part + f, frame_lines[f], frame_beats[f],
                 f == 0 || f == 3 ? CUT_RESUME : f == 2 ? kind : CUT_USER, 0, k_record,
                 (f < 2 ? 1 : 2) * line_period2(c), f == 2 ? delay : 0);
      send_cut_refs(4, 4, u_check.records[lo].ref_words, frames_before);
    join_none
    while (!(kind == CUT_USER ? frames_started - frames_before >= 4
                              : frames_started - frames_before >= 3 && frame_line >= 1)
           && cycle < watchdog)
      @(posedge clk);
    second_cut = kind == CUT_USER ? frame_start_cycle : line_last[0];
    wait_complete(40000);
    if (delay == 0)
      redo_gap = u_check.bs_first[k_record] - u_check.cut_beat[k_record];
    $display("cutredo frame %0d, cut inside line 5, a second cut by %s %0d cycles later: %s",
             3 * part + 1, cut_name(kind), second_cut - u_check.cut_beat[k_record],
             cut_ending(k_record));
    if (second_cut - u_check.cut_beat[k_record] < delay)
      fail($sformatf("cutredo: the second cut %0d cycles after the first, not %0d or more",
                     second_cut - u_check.cut_beat[k_record], delay));
    if (second_cut >= u_check.bs_first[k_record])
      fail($sformatf("cutredo: the second cut in cycle %0d, after precinct 1 began in cycle %0d",
                     second_cut, u_check.bs_first[k_record]));
    read_status(st);
    check_counts(st, 4, hi - lo, hi - 1, kind == CUT_USER ? 0 : 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("cutredo: %0d precincts in the free window", u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 4);
    wait_streams();
    u_check.exact = 0;
  endtask

  // Case cutredo, frames 0 and 1 from a core reset and the next frame sent
  // behind the cut, with BIST started or a core reset made after the cut at
  // the given eighths of redo_gap, while precinct 1 of frame 1 is produced
  // again or waits to be coded. That precinct is never sent, no frame is left
  // without its EOC, and two frames are then coded as after any abort.
  task automatic cut_redo_abort(input bit reset, input int eighths);
    case_t c;
    status_t st;
    logic [23:0] tdr;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    longint abort_at;
    string label;
    c = case_by_name("cutredo");
    label = $sformatf("cutredo, %s %0d eighths of %0d cycles after the cut", reset ? "core reset"
                      : "BIST", eighths, redo_gap);
    cut_start(c, 0, 2, lo, hi);
    k_record = lo + 5;
    frames_before = frames_started;
    if (!reset)
      start_bist();
    fork
      for (int f = 0; f < 3; f++)
        send_cut(c, f, f == 1 ? 5 : 8, f == 1 ? 20 : 0, f == 1 ? CUT_USER : CUT_RESUME, 0,
                 k_record, (f == 0 ? 1 : 2) * line_period2(c));
      send_cut_refs(4, 4, u_check.records[lo].ref_words, frames_before);
    join_none
    while (u_check.cut_beat[k_record] == 0 && cycle < watchdog)
      @(posedge clk);
    while (cycle < u_check.cut_beat[k_record] + redo_gap * eighths / 8)
      @(posedge clk);
    @(negedge clk);
    abort_at = cycle;
    if (u_check.bs_next > k_record || u_check.bs_open)
      fail($sformatf("%s: precinct 1 of frame 1 began before the abort", label));
    if (reset) begin
      core_reset(3);
      wait_streams();
      configure(c);
    end else begin
      u_tdr.update();
      u_check.start_abort(cycle + 64);
      video_stop = 1;
      refs_stop = 1;
      u_tdr.finish();
      wait_bist_done(tdr);
      if (u_check.bs_open || u_check.rout_open)
        fail($sformatf("%s: a packet cut by the abort was never closed", label));
      wait_cycles(400);
      video_kill = 1;
      refs_kill = 1;
      wait_streams();
    end
    if (u_check.bs_next > k_record || u_check.rout_next > k_record)
      fail($sformatf("%s: precinct 1 of frame 1 sent after the abort", label));
    $display("%s: abort in cycle %0d, %0d cycles after the cut", label, abort_at,
             abort_at - u_check.cut_beat[k_record]);
    read_status(st);
    expect_field("status frames", st.frames, reset ? 0 : 3);
    expect_field("status precincts", st.precincts,
                 reset ? 0 : (u_check.bs_next < u_check.rout_next ? u_check.bs_next
                                                                  : u_check.rout_next) - lo);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    wait_restart(st, label);
  endtask

  task automatic cuts_redo();
    int delays[] = '{0, 0, 1, 1, 4, 4};
    int eighths[] = '{1, 4, 6};
    for (int i = 0; i < 12; i++)
      if (i < 6)
        cut_again(i % 2, i % 2 == 0 ? CUT_USER : CUT_EARLY, redo_gap * delays[i] / 8);
      else
        cut_redo_abort(i >= 9, eighths[i % 3]);
  endtask

  // Case tiny, two whole frames from a core reset, with the source paused for
  // CUT_WAIT cycles inside line 3 of frame 0 (after 20 beats) and inside the
  // luma of line 2 of frame 1 (after 10 beats). Precinct 0 of the paused frame
  // may send nothing until line 3 has ended.
  task automatic paused_lines();
    case_t c;
    status_t st;
    int lo;
    int hi;
    c = case_by_name("tiny");
    cut_start(c, 0, 1, lo, hi);
    fork
      for (int f = 0; f < 2; f++)
        send_cut(c, f, 3 - f, f == 0 ? 20 : 10, CUT_RESUME, 1, lo + 2 * f, line_period2(c));
      send_refs(c, 2);
    join_none
    wait_complete(20000);
    $display("tiny, source paused inside lines 3 and 2: precinct 0 sent %0d and %0d cycles after line 3 ended",
             u_check.bs_first[lo] - u_check.odd_end[lo],
             u_check.bs_first[lo + 2] - u_check.odd_end[lo + 2]);
    read_status(st);
    check_counts(st, 2, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    if (u_check.free_total != 0)
      fail($sformatf("tiny: %0d precincts in the free window", u_check.free_total));
    wait_streams();
    u_check.exact = 0;
  endtask

  // cuts appended to the runs

  task automatic cuts_throughput();
    cut_held(11, 5, 20, 0, 0, 0);
    cut_held(13, 5, 20, 0, 1, 0);
    cut_held(15, 6, 10, 1, 0, 1);
    cut_pair("cutuser", 0, 4, 10, CUT_USER, 0);
    cut_pair("cutuser", 1, 4, 13, CUT_USER, 1);
    cut_pair("cutuser", 2, 4, 40, CUT_USER, 0);
    cut_pair("cutuser", 3, 4, 36, CUT_USER, 1);
    cut_held(0, 6, 10, 1, 0, 0);
  endtask

  task automatic cuts_mbist();
    cut_abort(5, 0);
    cut_pair("cutuser", 4, 5, 0, CUT_USER, 0);
    cut_pair("cutuser", 5, 5, 0, CUT_USER, 1);
    cut_pair("cutuser", 6, 5, 20, CUT_USER, 0);
    cut_pair("cutuser", 7, 5, 30, CUT_USER, 1);
    cuts_redo();
    cuts_closed();
  endtask

  task automatic cuts_xfer_resets();
    cut_pair("cutline", 0, 6, 10, CUT_EARLY, 0);
    cut_pair("cutline", 1, 2, 20, CUT_EARLY, 1);
    cut_pair("cutline", 2, 6, 47, CUT_LATE, 0);
    cut_pair("cutline", 3, 2, 40, CUT_EARLY, 1);
    cut_resize();
  endtask

  task automatic cuts_wide();
    cut_two();
    cut_window(3);
    cut_window(4);
    cut_window(2);
    cut_slots();
    cut_slot(1, 1, 0, 1);
    cut_waits();
  endtask

  task automatic cuts_resets();
    cut_pair("cutline", 4, 7, 0, CUT_EARLY, 0);
    cut_pair("cutline", 5, 3, 0, CUT_EARLY, 1);
    cut_pair("cutline", 6, 7, 20, CUT_EARLY, 0);
    cut_pair("cutline", 7, 3, 47, CUT_LATE, 1);
    cut_abort(8, 1);
    cuts_diff();
  endtask
