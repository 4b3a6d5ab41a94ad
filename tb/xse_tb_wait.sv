  // packet of the next frame in the half of the last precinct k

  localparam int WAIT_START = 0;
  localparam int WAIT_BIST = 1;
  localparam int WAIT_RESET = 2;
  localparam int WAIT_RESTART = 3;

  function automatic string wait_name(int ending);
    case (ending)
      WAIT_START: return "start of k";
      WAIT_BIST: return "BIST start";
      WAIT_RESET: return "core reset";
      default: return "restart after BIST";
    endcase
  endfunction

  function automatic string signed_offset(longint offset);
    return $sformatf("%s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // rin transfers and the cycles with rin_tready high
  bit     rin_watch = 0;
  longint rin_taken[$];
  bit     rin_taken_user[$];
  longint rin_ready_at[$];

  always @(posedge clk)
    if (rin_watch && rst_n) begin
      if (rin_tready)
        rin_ready_at.push_back(cycle);
      if (rin_tvalid && rin_tready) begin
        rin_taken.push_back(cycle);
        rin_taken_user.push_back(rin_tuser);
      end
    end

  task automatic watch_rin();
    rin_taken.delete();
    rin_taken_user.delete();
    rin_ready_at.delete();
    rin_watch = 1;
  endtask

  // index in rin_taken of the rin_tuser word of the nth frame of the case
  function automatic int rin_user_word(int nth);
    int n = 0;
    foreach (rin_taken_user[i])
      if (rin_taken_user[i]) begin
        if (n == nth)
          return i;
        n++;
      end
    return -1;
  endfunction

  // The packet that waits holds at most two words. From the second of them up
  // to bound, rin_tready must stay low and no third word may be taken.
  task automatic expect_rin_held(input string name, input int first_word, input longint bound);
    longint second;
    if (first_word < 0 || rin_taken.size() < first_word + 2) begin
      fail($sformatf("%s: fewer than two words of the waiting packet taken", name));
      return;
    end
    second = rin_taken[first_word + 1];
    if (rin_taken.size() > first_word + 2 && rin_taken[first_word + 2] < bound)
      fail($sformatf("%s: word 2 of the waiting packet taken in cycle %0d, before cycle %0d",
                     name, rin_taken[first_word + 2], bound));
    foreach (rin_ready_at[i])
      if (rin_ready_at[i] > second && rin_ready_at[i] < bound) begin
        fail($sformatf("%s: rin_tready high in cycle %0d, after the second held word in cycle %0d and before cycle %0d",
                       name, rin_ready_at[i], second, bound));
        break;
      end
  endtask

  // The frame buffer sends zeros for precincts 0 to k - 1 of the cut frame,
  // so that nothing waits in the reference input at the cut. The next frame
  // gets the rout words of those precincts, with its rin_tuser offered in
  // cycle N + offset, N being the planned cut beat, and the frame after it
  // the rout words of the next frame once it has started. The packet of k is
  // never looped back.
  task automatic send_wait_refs(input int k, input int offset, input int frames);
    word_t w;
    bit dropped;
    int base;
    int packets;
    int words;
    int skip;
    refs_busy = 1;
    refs_kill = 0;
    refs_stop = 0;
    base = frames_started;
    @(negedge clk);
    for (int n = 0; n < frames; n++) begin
      if (n == 1)
        while ((slot_cut_plan == 0 || cycle < slot_cut_plan + offset) && !refs_kill && !refs_stop)
          @(negedge clk);
      if (n > 1)
        while (frames_started - base <= n && !refs_kill && !refs_stop)
          @(negedge clk);
      if (n == 1 && u_check.loop.size() == 0 && !refs_kill && !refs_stop)
        fail($sformatf("no reference word looped back by cycle %0d", cycle));
      packets = n <= 1 ? k : u_check.frame_records(n - 1);
      words = n == 0 ? reference_words(u_check.records[u_check.first].width)
                     : u_check.records[u_check.first_of(n - 1)].ref_words;
      skip = n == 2 ? u_check.records[u_check.first].ref_words : 0;
      for (int i = 0; i < skip; i++) begin
        while (u_check.loop.size() == 0 && !refs_kill && !refs_stop)
          @(negedge clk);
        if (u_check.loop.size() > 0)
          void'(u_check.loop.pop_front());
      end
      for (int p = 0; p < packets; p++)
        for (int i = 0; i < words; i++) begin
          w.data = '0;
          while (n > 0 && u_check.loop.size() == 0 && !refs_kill && !refs_stop)
            @(negedge clk);
          if (refs_kill || refs_stop) begin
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

  // Two whole frames of case refback after a BIST run or a core reset: the
  // first intra, the second with the first one's packets. Status counts are
  // checked against those read before.
  task automatic wait_restart(input status_t earlier, input string name);
    case_t r;
    status_t st;
    r = case_by_name("refback");
    r.frames = 2;
    u_check.load(r);
    u_check.expect_range(0, 8, NEVER);
    u_check.exact = 1;
    fork
      send_video(r, 2, line_period2(r), 0);
      send_refs(r, 2);
    join_none
    wait_complete(30000);
    read_status(st);
    check_counts(st, earlier.frames + 2, earlier.precincts + 8, 7);
    expect_field("status overruns", st.overruns, earlier.overruns);
    expect_field("status budget_errors", st.budget_errors, earlier.budget_errors);
    if (u_check.free_total != 0)
      fail($sformatf("%s: %0d precincts of the restart in the free window", name,
                     u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, earlier.ref_missing);
    expect_modes("iiii dddd");
    u_check.exact = 0;
    wait_streams();
  endtask

  // Case cutwait (k = 2) or cutodd (k = 1) is cut 1 cycle after L, as in the
  // slot sweep, so that k closes the frame at its pair and starts at C + 3
  // or later. With held set, both sinks hold from the first reference words
  // of precinct 0 to 300 cycles after the cut, so that precinct 0 holds the
  // half of k and k starts after F + 3. The next frame's rin_tuser is offered
  // in cycle N + offset, and the frame after it gets the next frame's
  // packets. For k even the packet of precinct 0 must then wait for k, for k
  // odd it goes to the other half and is read at once. The wait ends with the
  // start of k, or with a BIST start or a core reset while the packet waits,
  // or a BIST start at the cut, each followed by a restart.
  task automatic cut_wait(input string name, input bit held, input int offset,
                          input int ending);
    case_t c;
    case_t next;
    status_t st;
    logic [23:0] tdr;
    int k;
    int lo;
    int hi;
    int k_record;
    int following;
    int first_word;
    int base;
    longint cut;
    longint bound;
    longint abort_at;
    string label;
    c = case_by_name(name);
    k = name == "cutodd" ? 1 : 2;
    next = c;
    next.first_frame = 1;
    c.lines = 2 * k + 2;
    // behind a rin_tuser before N the next frame is coded against references that the
    // model does not follow, so no frame after it is checked
    following = ending == WAIT_START && offset >= 0 ? 2 : 1;
    label = $sformatf("%s, half %s, rin_tuser at N %s, ended by the %s", name,
                      held ? "held" : "free", signed_offset(offset), wait_name(ending));

    watchdog = cycle + 90000;
    hold_sinks(0);
    stop_streams();
    wait_streams();
    u_check.load(c);
    frame_span(0, following, lo, hi);
    u_check.expect_range(lo, hi, NEVER);
    k_record = lo + k;
    slot_ready = 0;
    slot_cut_plan = 0;
    fork
      begin
        @(negedge clk);
        core_reset(4);
        fork
          send_slot_video(c, next, c.lines, 0, 1, following);
        join_none
      end
      ring_reset(4);
      tap_reset(4);
    join
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
    fork
      configure(c);
      if (ending == WAIT_BIST || ending == WAIT_RESTART)
        start_bist();
    join
    u_check.exact = 1;
    watch_rin();
    base = frames_started;
    slot_ready = 1;
    fork
      send_wait_refs(k, offset, following + 1);
      if (held) begin
        while (u_check.loop.size() < 2 && !video_kill)
          @(negedge clk);
        hold_sinks(1);
        while (frames_started - base < 2 && cycle < watchdog)
          @(negedge clk);
        wait_cycles(300);
        hold_sinks(0);
      end
    join_none

    // abort while the packet waits, or at the cut
    if (ending == WAIT_BIST || ending == WAIT_RESET || ending == WAIT_RESTART) begin
      while (!(ending == WAIT_RESTART ? frames_started - base >= 2
                                      : rin_user_word(1) >= 0 && rin_taken.size() >= rin_user_word(1) + 2)
             && cycle < watchdog)
        @(negedge clk);
      wait_cycles(20);
      @(negedge clk);
      abort_at = cycle;
      if (ending == WAIT_RESET) begin
        core_reset(3);
        hold_sinks(0);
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
      rin_watch = 0;
      first_word = rin_user_word(1);
      if (ending != WAIT_RESTART)
        expect_rin_held(label, first_word, abort_at);
      else if (first_word >= 0)
        fail($sformatf("%s: a packet of the next frame taken before the abort", label));
      $display("%s: abort in cycle %0d, %0d cycles after the cut, %0d words of the next frame taken",
               label, abort_at, abort_at - frame_start_cycle,
               first_word < 0 ? 0 : rin_taken.size() - first_word);
      // the abort cuts what precinct 0 still had to send, and k never starts
      read_status(st);
      expect_field("status frames", st.frames, ending == WAIT_RESET ? 0 : 2);
      expect_field("status precincts", st.precincts,
                   ending == WAIT_RESET ? 0 : (u_check.bs_next < u_check.rout_next ? u_check.bs_next
                                                                                  : u_check.rout_next) - lo);
      expect_field("status overruns", st.overruns, 0);
      expect_field("status ref_missing", st.ref_missing, 0);
      wait_restart(st, label);
      return;
    end

    wait_complete(60000);
    rin_watch = 0;
    // k closes the frame at its pair, so the cut beat is its event L
    cut = u_check.lines_ready[k_record];
    if (u_check.records[k_record].cut || cut != u_check.frame_begin[1])
      fail($sformatf("%s: precinct %0d not closed by the cut", label, k));
    if (cut != slot_cut_plan)
      fail($sformatf("%s: the cut came in cycle %0d, planned for %0d", label, cut, slot_cut_plan));
    if (held && k >= 2 && u_check.bs_last[lo + k - 2] <= cut && u_check.rout_last[lo + k - 2] <= cut)
      fail($sformatf("%s: precinct %0d left before the cut, so the half was not held", label,
                     k - 2));
    if (!held && k >= 2 && (u_check.bs_last[lo + k - 2] > cut || u_check.rout_last[lo + k - 2] > cut))
      fail($sformatf("%s: precinct %0d left after the cut, so the half was not free", label, k - 2));

    // E of k is at least C + 3, and F + 3 of the precinct before k in its half
    bound = cut + 3;
    if (k >= 2 && u_check.bs_last[lo + k - 2] + 3 > bound)
      bound = u_check.bs_last[lo + k - 2] + 3;
    if (k >= 2 && u_check.rout_last[lo + k - 2] + 3 > bound)
      bound = u_check.rout_last[lo + k - 2] + 3;
    first_word = rin_user_word(1);
    if (first_word < 0)
      fail($sformatf("%s: no rin_tuser of the next frame taken", label));
    else if (rin_taken[first_word] != cut + offset)
      fail($sformatf("%s: rin_tuser of the next frame taken in cycle %0d, N + %0d", label,
                     rin_taken[first_word], rin_taken[first_word] - cut));
    if (first_word >= 0 && rin_taken.size() >= first_word + 3)
      $display("%s: words 0 to 2 of the next frame taken at N %0s, N %0s and N %0s, E of k at least N + %0d, precinct 0 of the next frame %s",
               label, signed_offset(rin_taken[first_word] - cut),
               signed_offset(rin_taken[first_word + 1] - cut),
               signed_offset(rin_taken[first_word + 2] - cut), bound - cut,
               u_check.alternative[lo + k + 1] == 1 ? "coded with its packet" : "coded intra");
    if (offset >= 0 && k % 2 == 0)
      expect_rin_held(label, first_word, bound);
    // the packet of precinct 0 goes to the other half, whose coder has long finished
    if (offset >= 0 && k % 2 == 1 && first_word >= 0 && rin_taken.size() >= first_word + 3
        && rin_taken[first_word + 2] != rin_taken[first_word] + 2)
      fail($sformatf("%s: words 0 to 2 of the packet of precinct 0, in the other half, taken in cycles %0d to %0d",
                     label, rin_taken[first_word], rin_taken[first_word + 2]));

    read_status(st);
    check_counts(st, following + 1, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, held ? 1 : 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (offset >= 0) begin
      if (u_check.free_total != 0)
        fail($sformatf("%s: %0d precincts in the free window", label, u_check.free_total));
      expect_field("status ref_missing", st.ref_missing, u_check.frame_records(1) - k);
    end else
      expect_ref_missing(st);
    wait_streams();
    u_check.exact = 0;
  endtask

  // Case twoline: four frames of two lines back to back, each line at twice
  // the line period, and each frame's packet sent once it has started.
  // Precinct 0 of each frame is the last one and starts after the next frame
  // start, so it must not be taken for precinct 0 of that frame.
  task automatic send_back_video(input case_t c, input int frames, input int period2);
    longint start;
    int beats;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    beats = c.width * 3 / 4;
    @(negedge clk);
    for (int f = 0; f < frames; f++) begin
      start = cycle;
      for (int y = 0; y < c.lines; y++) begin
        while (cycle < start + longint'(y) * period2 / 2 && !video_kill)
          @(negedge clk);
        for (int j = 0; j < beats; j++) begin
          video_offer(beat(c, f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
        end
      end
    end
    video_busy = 0;
  endtask

  task automatic frames_two_lines();
    case_t c;
    status_t st;
    int none[];
    bit never[];
    c = case_by_name("twoline");
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 4, NEVER);
    u_check.exact = 1;
    fork
      send_back_video(c, 4, 2 * line_period2(c));
      send_shaped_refs(c, 4, -1, none, never);
    join_none
    wait_complete(30000);
    $display("twoline: four frames of two lines back to back");
    read_status(st);
    check_counts(st, 4, 4, 3);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("twoline: %0d precincts in the free window", u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 0);
    expect_modes("iddd");
    u_check.exact = 0;
    wait_streams();
  endtask

  // Case cutzero: frame 1 cut inside line 2 (k = 0) while both sinks hold
  // from precinct 2 of frame 0 to 300 cycles after the cut, so that precinct
  // 0 of frame 1 waits for its half and starts after frame 2 has begun.
  // Frame 2 gets the packet of that precinct, which must serve its precinct
  // 0, and none for precincts 1 to 3.
  task automatic cut_zero();
    case_t c;
    status_t st;
    int none[];
    bit never[];
    int base;
    c = case_by_name("cutzero");
    c.frames = 3;
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 9, NEVER);
    u_check.exact = 1;
    base = frames_started;
    fork
      send_end_video(c, 1, line_period2(c), 2);
      send_shaped_refs(c, 3, -1, none, never);
      begin
        wait_packet_open(2);
        hold_sinks(1);
        while (frames_started - base < 3 && !video_kill)
          @(negedge clk);
        wait_cycles(300);
        hold_sinks(0);
      end
    join_none
    wait_complete(35000);
    if (u_check.bs_first[4] <= u_check.lines_ready[4])
      fail("cutzero: precinct 0 of frame 1 began before the cut");
    $display("cutzero frame 1, cut inside line 2, sinks held: precinct 0 sent %0d cycles after the cut",
             u_check.bs_first[4] - u_check.lines_ready[4]);
    read_status(st);
    check_counts(st, 3, 9, 8);
    expect_field("status overruns", st.overruns, 1);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("cutzero: %0d precincts in the free window", u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 3);
    expect_modes("iiii d diii");
    u_check.exact = 0;
    wait_streams();
  endtask

  // Case cutsize: a whole frame, then frame 1 cut 1 cycle after the fourth
  // luma beat of line 6 by a frame of 128 x 4, whose size is sent during
  // frame 1, and one more frame of 128 x 4. Both sinks hold from the first
  // packet of frame 1 to 300 cycles after the cut, so that precinct 2 waits
  // for its half, starts no earlier than T + 3 and is coded intra and
  // counted. Frame 2 is coded intra as a whole, and its packet of precinct 0
  // must still wait for that start. Frame 3 gets the packets of frame 2.
  task automatic send_size_video(input case_t c, input case_t next);
    longint start;
    int beats;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    @(negedge clk);
    for (int f = 0; f < 4; f++) begin
      if (f == 1)
        wait_cycles(line_period2(c) / 2);
      if (f != 2)
        @(negedge clk);
      start = cycle;
      beats = (f < 2 ? c.width : next.width) * 3 / 4;
      for (int y = 0; y < (f == 1 ? 7 : f < 2 ? c.lines : next.lines); y++) begin
        while (cycle < start + longint'(y) * (f < 2 ? line_period2(c) / 2 : line_period2(next))
               && !video_kill)
          @(negedge clk);
        for (int j = 0; j < (f == 1 && y == 6 ? 4 : beats); j++) begin
          video_offer(beat(f < 2 ? c : next, f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
        end
      end
    end
    video_busy = 0;
  endtask

  task automatic cut_wait_size();
    case_t c;
    case_t next;
    status_t st;
    int none[];
    bit never[];
    int base;
    int first_word;
    longint cut;
    longint bound;
    string label;
    c = case_by_name("cutsize");
    c.frames = 4;
    next = c;
    next.width = 128;
    next.height = 4;
    next.lines = 4;
    next.budget = 100;
    label = "cutsize, half held, ended by the change of size";
    watchdog = cycle + 60000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 11, NEVER);
    u_check.exact = 1;
    watch_rin();
    base = frames_started;
    fork
      send_size_video(c, next);
      send_shaped_refs(c, 4, -1, none, never);
      begin
        wait_packet_open(4);
        hold_sinks(1);
        while (frames_started - base < 3 && !video_kill)
          @(negedge clk);
        wait_cycles(300);
        hold_sinks(0);
      end
      begin
        while (frames_started - base < 2)
          @(posedge clk);
        configure(next);
      end
    join_none
    wait_complete(50000);
    rin_watch = 0;

    cut = u_check.lines_ready[6];
    if (u_check.records[6].cut || cut != u_check.frame_begin[2])
      fail($sformatf("%s: precinct 2 of frame 1 not closed by the cut", label));
    if (u_check.bs_last[4] <= cut && u_check.rout_last[4] <= cut)
      fail($sformatf("%s: precinct 0 of frame 1 left before the cut, so the half was not held",
                     label));
    bound = cut + 3;
    if (u_check.bs_last[4] + 3 > bound)
      bound = u_check.bs_last[4] + 3;
    if (u_check.rout_last[4] + 3 > bound)
      bound = u_check.rout_last[4] + 3;
    first_word = rin_user_word(2);
    if (first_word >= 0 && rin_taken.size() >= first_word + 3)
      $display("%s: words 0 to 2 of frame 2 taken at N + %0d, %0d and %0d, E of k at least N + %0d",
               label, rin_taken[first_word] - cut, rin_taken[first_word + 1] - cut,
               rin_taken[first_word + 2] - cut, bound - cut);
    expect_rin_held(label, first_word, bound);

    read_status(st);
    check_counts(st, 4, 11, 10);
    expect_field("status cfg_budget", st.cfg_budget, next.budget);
    expect_field("status overruns", st.overruns, 1);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("%s: %0d precincts in the free window", label, u_check.free_total));
    expect_field("status ref_missing", st.ref_missing, 1);
    expect_modes("iiii ddi ii dd");
    u_check.exact = 0;
    wait_streams();
  endtask

  // one call site for cut_wait keeps the build small
  task automatic cut_waits();
    string names[] = '{"cutwait", "cutwait", "cutodd", "cutwait", "cutwait", "cutwait",
                       "cutwait", "cutwait", "cutwait"};
    bit held[] = '{1, 0, 0, 1, 1, 1, 1, 0, 1};
    int offsets[] = '{1, 1, 1, 1, 1, 1000, 0, 0, -1};
    int endings[] = '{WAIT_START, WAIT_START, WAIT_START, WAIT_BIST, WAIT_RESET, WAIT_RESTART,
                      WAIT_START, WAIT_START, WAIT_START};
    for (int i = 0; i < 9; i++) begin
      if (i == 3)
        cut_wait_size();
      cut_wait(names[i], held[i], offsets[i], endings[i]);
    end
    frames_two_lines();
    cut_zero();
  endtask
