  // frames cut inside a line pair

  localparam int CUT_USER = 0;
  localparam int CUT_EARLY = 1;
  localparam int CUT_LATE = 2;
  localparam int CUT_WAIT = 3000;

  function automatic string cut_name(int kind);
    case (kind)
      CUT_USER: return "vid_tuser";
      CUT_EARLY: return "vid_tlast early";
      default: return "vid_tlast late";
    endcase
  endfunction

  // Frame n sends whole lines and then beats of the next line. A cut by line
  // error adds one beat, with vid_tlast early or without it on the last beat
  // of the line. A cut by vid_tuser is the first beat of the next frame, which
  // the caller sends. With pause set, the cutting beat waits until precinct k
  // of the last complete pair has left on bs and rout. Inside the luma of an
  // even line k waits for the rest of that line, so the beat waits CUT_WAIT
  // cycles there.
  task automatic send_cut(input case_t c, input int n, input int lines, input int beats,
                          input int kind, input bit pause, input int k_record,
                          input int period2);
    longint start;
    longint limit;
    bit dropped;
    bit luma;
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
      end
    end

    luma = lines % 2 == 0 && beats < c.width / 2;
    if (pause && luma)
      wait_cycles(CUT_WAIT);
    else if (pause) begin
      limit = cycle + 20000;
      while (!(u_check.bs_next > k_record && u_check.rout_next > k_record) && cycle < limit)
        @(negedge clk);
      if (u_check.bs_next <= k_record)
        fail($sformatf("frame %0d: precinct %0d not sent while the source paused", n,
                       u_check.records[k_record].index));
      wait_cycles(20);
    end
    if (pause)
      @(negedge clk);

    if (kind == CUT_EARLY)
      video_offer(beat(c, n, lines, beats), 1, 0, dropped);
    if (kind == CUT_LATE)
      video_offer(beat(c, n, lines, beats), 0, 0, dropped);
    video_busy = 0;
  endtask

  // The first frame after a core reset gets zero references for its coded
  // precincts, and the next one the packets that rout gave for them, sent
  // once it has started.
  task automatic send_cut_refs(input int zero_packets, input int packets, input int words,
                               input int frames_before);
    word_t w;
    bit dropped;
    refs_busy = 1;
    refs_stop = 0;
    refs_kill = 0;
    @(negedge clk);
    for (int n = 0; n < 2; n++) begin
      while (n > 0 && frames_started - frames_before < 2 && !refs_stop && !refs_kill)
        @(negedge clk);
      for (int k = 0; k < (n == 0 ? zero_packets : packets); k++)
        for (int i = 0; i < words; i++) begin
          w.data = '0;
          while (n > 0 && u_check.loop.size() == 0 && !refs_stop && !refs_kill)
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

  // where the EOC of a cut frame went, in cycles from the cut
  function automatic string cut_eoc(int k_record);
    longint offer;
    offer = u_check.eoc_offer[k_record] - u_check.cut_beat[k_record];
    if (u_check.eoc_offer[k_record] == 0)
      return "no EOC";
    if (!u_check.eoc_apart[k_record])
      return $sformatf("EOC appended, offered %0d cycles after the cut", offer);
    return $sformatf("EOC packet offered %0d cycles after the cut, bound %0d", offer,
                     u_check.eoc_bound(k_record) - u_check.cut_beat[k_record]);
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
  // after it. Every packet, the EOC of the cut frame and the status counts are
  // checked.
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
    string ending;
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
    paused = pause ? ", source paused" : "";
    if (u_check.records[k_record].cut)
      ending = cut_eoc(k_record);
    else if (u_check.alternative[k_record] != 0)
      ending = "closed at its pair with EOC";
    else
      ending = "not closed at its pair as recorded";
    $display("%s frame %0d, cut by %s after %0d lines and %0d beats%s: %s", name, 2 * part,
             cut_name(kind), lines, beats, paused, ending);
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
  // last precinct. In frame 11 precinct 1 starts before the cut and is coded
  // after it. With reference_end the reference sink alone holds off once the
  // bitstream packet of precinct k has ended, before the last words of its
  // reference packet, and the cut follows at once. The EOC then comes on its
  // own after those words. With resized the next frame is 128 x 4.
  task automatic cut_held(input int n, input int lines, input int beats, input int overruns,
                          input bit reference_end, input bit resized);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int frames_before;
    string ending;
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
        while (reference_end && u_check.bs_next <= k_record)
          @(negedge clk);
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
    end else
      wait_packet_open(lo);
    bs_hold_percent = reference_end ? 0 : 100;
    rout_hold_percent = 100;
    while (frames_started - frames_before < 2)
      @(posedge clk);
    wait_cycles(300);
    hold_sinks(0);
    wait_complete(40000);
    if (u_check.records[k_record].cut)
      ending = cut_eoc(k_record);
    else
      ending = "last precinct with EOC";
    held = reference_end ? "reference sink" : "sinks";
    $display("cutthen frame %0d, cut by vid_tuser after %0d lines and %0d beats, %s held: %s",
             n, lines, beats, held, ending);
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
             cut_eoc(k_record));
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
  // With reset set the source pauses until precinct 1 has left, and a core
  // reset follows the cut in the next cycle, before its EOC. Either abort ends
  // the frame, and the frame after it starts intra with SOC.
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
    $display("cutthen frame %0d, cut by vid_tlast early on the first beat of line 5, then %s: precinct 1 %s, %s",
             n + 1, abort, state, cut_eoc(k_record));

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
  // second cut, so that precinct 1 of frame 0 still owes its EOC when frame 1
  // is cut, and both buffer halves owe one. Each EOC must follow its own
  // frame, and frame 2 gets the packet of precinct 0 only.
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
        if (u_check.bs_next != lo + 1 || u_check.eoc_offer[lo + 1] != 0)
          fail($sformatf("cuttwo: frame 0 sent %0d packets before frame 1 was cut, EOC offered in cycle %0d",
                         u_check.bs_next - lo, u_check.eoc_offer[lo + 1]));
        wait_cycles(100);
        hold_sinks(0);
      end
    join_none
    wait_complete(40000);
    $display("cuttwo frames 0 and 1, both halves owing an EOC: %s, then %s", cut_eoc(lo + 1),
             cut_eoc(lo + 2));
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
  // start follows the fourth of them by gap cycles, 2 to 4. Precinct 1 may
  // then be coded as a middle precinct with the received word of line 4
  // below it, or closed at its pair, and takes exactly one of the two.
  task automatic cut_window(input int gap);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int sizes[] = '{0, -1};
    bit late[] = '{0, 0};
    string coding;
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
    coding = "middle coding";
    if (u_check.alternative[k_record] != 1)
      coding = "closed at its pair";
    $display("cutwin frame 0, cut %0d cycles after the fourth luma beat of line 4: %s, %s", gap,
             coding, cut_eoc(k_record));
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
  // L lies at the given alignment to the slot count. Precinct k takes the
  // coding closed at its pair for a cut at L + 1 or with the half held, the
  // middle coding for a cut at L + 5, and either of them in between. The
  // packets of the next frame wait for the bitstream packet of k unless
  // early_refs is set.
  task automatic cut_slot(input bit held, input int gap, input int alignment,
                          input bit early_refs = 0);
    case_t c;
    case_t next;
    status_t st;
    int lo;
    int hi;
    int k_record;
    int lines;
    int want;
    int got;
    longint line_ready;
    longint cut;
    longint released_at;
    string names[] = '{"neither coding", "middle coding", "closed at its pair"};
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

    want = held || gap <= 1 ? 2 : gap >= 5 ? 1 : 0;
    got = u_check.alternative[k_record];
    $display("cut slot, half %s, cut at L + %0d, alignment %0d: %s, %s", held ? "held" : "free",
             gap, alignment, names[got], cut_eoc(k_record));
    if (want != 0 && got != 0 && got != want)
      fail($sformatf("cut slot: precinct %0d %s, expected %s", lines / 2 - 1, names[got],
                     names[want]));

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
  // next frame start inside line 7 and inside the luma and the chroma of line
  // 6, with the buffer half of precinct 2 free. The records close precinct 2
  // at its pair, and the model decodes lines 0 to 5 of every such frame
  // exactly.
  task automatic cuts_closed();
    cut_pair("cutclose", 0, 7, 2, CUT_USER, 0);
    cut_pair("cutclose", 1, 6, 10, CUT_USER, 0);
    cut_pair("cutclose", 2, 6, 40, CUT_USER, 0);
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
    if ($test$plusargs("misses"))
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
  endtask
