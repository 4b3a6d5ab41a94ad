  // reference packets matched to their frame and precinct

  // The video starts a little after the first packet, so that a rin_tuser word never
  // waits at the head on the frame start's cycle.
  localparam int VIDEO_AFTER = 100;

  // packet on offer, for the stall monitor
  int offer_record = -1;
  int offer_word = 0;
  int offer_before = -1;

  bit     match_watch = 0;
  longint match_stall[$];
  int     match_stall_record[$];
  int     match_stall_word[$];
  int     match_stall_before[$];
  longint match_second[int];
  longint match_third[int];
  longint match_first[int];

  always @(posedge clk)
    if (match_watch && rst_n && rin_tvalid) begin
      if (!rin_tready) begin
        match_stall.push_back(cycle);
        match_stall_record.push_back(offer_record);
        match_stall_word.push_back(offer_word);
        match_stall_before.push_back(offer_before);
      end else if (offer_record >= 0) begin
        if (offer_word == 0)
          match_first[offer_record] = cycle;
        if (offer_word == 1)
          match_second[offer_record] = cycle;
        if (offer_word == 2)
          match_third[offer_record] = cycle;
      end
    end

  task automatic watch_match();
    match_stall.delete();
    match_stall_record.delete();
    match_stall_word.delete();
    match_stall_before.delete();
    match_second.delete();
    match_third.delete();
    match_first.delete();
    offer_record = -1;
    offer_before = -1;
    match_watch = 1;
  endtask

  function automatic string record_name(int r);
    if (r < 0)
      return "no precinct";
    return $sformatf("frame %0d precinct %0d",
                     u_check.records[r].frame - u_check.records[u_check.first].frame,
                     u_check.records[r].index);
  endfunction

  // A packet that waits for its buffer half takes at most two words and then holds
  // rin_tready low while the precinct before it in that half has the half: its whole or
  // wrong-length reference not yet taken by its start, its start still due in the ended
  // frame, or its coder still on the macros. That ends by the later of its last bs and rout
  // beats. No other hold applies in these tasks.
  function automatic longint hold_end(int r);
    if (r < 0)
      return 0;
    for (int q = r - 1; q >= u_check.first; q--)
      if (u_check.records[q].index % 2 == u_check.records[r].index % 2)
        return (u_check.bs_last[q] > u_check.rout_last[q] ? u_check.bs_last[q]
                                                          : u_check.rout_last[q]) + 3;
    return 0;
  endfunction

  function automatic bit held_at(longint at, int r);
    return r >= 0 && match_second.exists(r) && at > match_second[r] && at <= hold_end(r);
  endfunction

  // Once a frame's packets have been read, rin_tready stays low until the next frame starts,
  // which the rin_tuser word of the next group may meet.
  function automatic bit frame_read_at(longint at, int r, int word);
    int f;
    if (r < 0 || word != 0 || u_check.records[r].index != 0)
      return 0;
    f = u_check.records[r].frame - u_check.records[u_check.first].frame;
    return at <= u_check.frame_begin[f] + 2;
  endfunction

  task automatic expect_rin_stalls(input string label);
    int wrong = 0;
    foreach (match_stall[i])
      if (!held_at(match_stall[i], match_stall_record[i])
          && !(match_stall_word[i] < 2 && held_at(match_stall[i], match_stall_before[i]))
          && !frame_read_at(match_stall[i], match_stall_record[i], match_stall_word[i])) begin
        if (wrong < 3)
          fail($sformatf("%s: rin_tready low in cycle %0d with word %0d of the packet of %s offered, outside every hold",
                         label, match_stall[i], match_stall_word[i],
                         record_name(match_stall_record[i])));
        wrong++;
      end
    $display("%s: rin_tready low in %0d cycles with a word offered, %0d of them outside a hold",
             label, match_stall.size(), wrong);
    match_watch = 0;
  endtask

  // The frame buffer sends frame 0 zeros and a later frame the rout words of the frame
  // before, in order, or zeros with zeros set. Packet k of frame n sends its first sent words
  // (all with sent 0) and ends with rin_tlast unless open is set. Its last word waits until
  // the bitstream packet of record hold has begun, where hold is a record.
  task automatic offer_packet(input int n, input int k, input int sent, input bit open,
                              input int hold, output bit dropped, input bit zeros = 0);
    word_t w;
    int words;
    int r;
    words = reference_words(u_check.records[u_check.first].width);
    r = u_check.record_of(n, k, 0);
    if (sent == 0)
      sent = words;
    dropped = 0;
    for (int i = 0; i < (sent > words ? sent : words); i++) begin
      w.data = '0;
      if (n > 0 && !zeros && i < words) begin
        while (u_check.loop.size() == 0 && !refs_kill)
          @(negedge clk);
        if (u_check.loop.size() > 0)
          w = u_check.loop.pop_front();
      end
      if (i >= sent)
        continue;
      if (i == sent - 1 && hold >= 0)
        while (!(u_check.bs_next > hold || (u_check.bs_next == hold && u_check.bs_open)) && !refs_kill)
          @(negedge clk);
      if (refs_kill) begin
        dropped = 1;
        return;
      end
      w.user = k == 0 && i == 0;
      w.last = i == sent - 1 && !open;
      offer_record = r;
      offer_word = i;
      rin_offer(w, dropped);
      offer_record = -1;
      if (dropped)
        return;
    end
    offer_before = r;
  endtask

  task automatic skip_loop(input int words);
    for (int i = 0; i < words && !refs_kill; i++) begin
      while (u_check.loop.size() == 0 && !refs_kill)
        @(negedge clk);
      if (u_check.loop.size() > 0)
        void'(u_check.loop.pop_front());
    end
  endtask

  task automatic wait_frame(input int base, input int n, input int after);
    while (frames_started - base <= n && !refs_kill)
      @(negedge clk);
    repeat (after)
      @(negedge clk);
  endtask

  task automatic start_match(input case_t c, input int records);
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, records, NEVER);
    u_check.exact = 1;
    watch_match();
  endtask

  task automatic finish_match(input string label, input int frames, input int records,
                              input int missing, input string modes, input int overruns,
                              input int free = 0);
    status_t st;
    read_status(st);
    check_counts(st, frames, records, records - 1);
    expect_field("status overruns", st.overruns, overruns);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != free)
      fail($sformatf("%s: %0d precincts in the free window, expected %0d", label,
                     u_check.free_total, free));
    expect_ref_missing(st);
    expect_field("status ref_missing", st.ref_missing, missing);
    expect_modes(modes);
    expect_rin_stalls(label);
    u_check.exact = 0;
    wait_streams();
  endtask

  // Case refgroup, four frames back to back with lines at the line period. The frame
  // buffer is a frame late with frame 1: its packets open with rin_tuser in line 7 of
  // frame 1, after precinct 2 has started, and the last word of packet 3 waits until the
  // bitstream packet of precinct 3 has begun. The bitstream sink holds from the first
  // bitstream beat of precinct 1 until 100 cycles after frame 2 has begun, so that
  // precinct 2 holds half 0 past that frame start. Every packet of the group belongs to
  // frame 1 and is dropped, and none may serve frame 2. Frame 2 gets its packets once the
  // bitstream packet of its precinct 0 has begun, and frame 3 at its start.
  task automatic late_group();
    case_t c;
    int base;
    bit dropped;
    string label;
    c = case_by_name("refgroup");
    label = "refgroup, group of frame 1 opened in its last line";
    watchdog = cycle + 60000;
    start_match(c, 16);
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_back_video(c, 4, line_period2(c));
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(0, k, 0, 0, -1, dropped);
        while (!(u_check.video_frame == 1 && u_check.video_line == 7 && u_check.video_beat >= 4)
               && !refs_kill)
          @(negedge clk);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(1, k, 0, 0, k == 3 ? 7 : -1, dropped);
        while (!(u_check.bs_next > 8 || (u_check.bs_next == 8 && u_check.bs_open)) && !refs_kill)
          @(negedge clk);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(2, k, 0, 0, -1, dropped);
        wait_frame(base, 3, 0);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(3, k, 0, 0, -1, dropped);
        refs_busy = 0;
      end
      begin
        wait_packet_open(5);
        bs_hold_percent = 100;
        wait_frame(base, 2, 100);
        bs_hold_percent = 0;
      end
    join_none
    wait_complete(50000);
    if (match_first.exists(4) && match_first[4] >= u_check.frame_begin[2])
      fail($sformatf("%s: rin_tuser of the group taken in cycle %0d, not before frame 2 began in cycle %0d",
                     label, match_first[4], u_check.frame_begin[2]));
    if (match_first.exists(4) && match_first[4] <= u_check.latest[6])
      fail($sformatf("%s: rin_tuser of the group taken in cycle %0d, before precinct 2 had surely started",
                     label, match_first[4]));
    if (u_check.bs_last[5] <= u_check.frame_begin[2])
      fail($sformatf("%s: precinct 1 left before frame 2 began, so half 0 was not held", label));
    $display("%s: rin_tuser taken %0d cycles before frame 2 began", label,
             match_first.exists(4) ? u_check.frame_begin[2] - match_first[4] : 0);
    finish_match(label, 4, 16, 5, "iiii iiii iddd dddd", 1);
  endtask

  // Case refearly: a whole frame, then frame 1 of lines 0 and 1 and one beat of line 2, cut
  // by frame 2. Frame 1 gets its packet of precinct 0 at its start, and the group of frame 2
  // opens with rin_tuser in line 1 of frame 1, a packet of zeros and then the rout words of
  // precincts 1 to 3 of frame 0. Its rin_tuser word waits behind the whole reference of
  // precinct 0 until that precinct starts after frame 2 has begun, and still belongs to
  // frame 1, so the group is dropped and precincts 0 to 3 of frame 2 are coded intra and
  // counted.
  task automatic early_group();
    case_t c;
    int base;
    int lines[] = '{8, 2, 8};
    int extra[] = '{0, 1, 0};
    bit dropped;
    string label;
    c = case_by_name("refearly");
    label = "refearly, group of frame 2 opened in frame 1";
    watchdog = cycle + 40000;
    start_match(c, 9);
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_cut_video(c, lines, extra, line_period2(c));
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(0, k, 0, 0, -1, dropped);
        wait_frame(base, 1, 6);
        offer_packet(1, 0, 0, 0, -1, dropped);
        while (!(u_check.video_frame == 1 && u_check.video_line == 1 && u_check.video_beat >= 10)
               && !refs_kill)
          @(negedge clk);
        offer_packet(2, 0, 0, 0, -1, dropped, 1);
        for (int k = 1; k < 4 && !dropped; k++)
          offer_packet(2, k, 0, 0, -1, dropped);
        refs_busy = 0;
      end
    join_none
    wait_complete(35000);
    if (match_first.exists(5) && match_first[5] >= u_check.frame_begin[2])
      fail($sformatf("%s: rin_tuser of the group taken in cycle %0d, not before frame 2 began in cycle %0d",
                     label, match_first[5], u_check.frame_begin[2]));
    if (u_check.bs_first[4] <= u_check.frame_begin[2])
      fail($sformatf("%s: precinct 0 of frame 1 began before frame 2", label));
    finish_match(label, 3, 9, 4, "iiii d iiii", 0);
  endtask

  // Case refskip, two frames of 256 x 12 with a video beat every other cycle and the
  // frames back to back. Packets 0 to 2 of frame 1 are sent from 10 cycles after the
  // beat that closes precinct 2, after precinct 2 has started, and packets 3 to 5 right
  // behind them. The late packets are dropped one word a cycle, so the others come in
  // time.
  task automatic send_spaced_video(input case_t c, input int frames);
    int beats;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    beats = c.width * 3 / 4;
    @(negedge clk);
    for (int f = 0; f < frames; f++)
      for (int y = 0; y < c.lines; y++)
        for (int j = 0; j < beats; j++) begin
          video_offer(beat(c, f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
          @(negedge clk);
        end
    video_busy = 0;
  endtask

  task automatic late_packets_skipped();
    case_t c;
    bit dropped;
    string label;
    c = case_by_name("refskip");
    label = "refskip, packets 0 to 2 late";
    watchdog = cycle + 40000;
    start_match(c, 12);
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_spaced_video(c, 2);
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        for (int k = 0; k < 6 && !dropped; k++)
          offer_packet(0, k, 0, 0, -1, dropped);
        while ((u_check.lines_ready[8] == 0 || cycle < u_check.lines_ready[8] + 10) && !refs_kill)
          @(negedge clk);
        for (int k = 0; k < 6 && !dropped; k++)
          offer_packet(1, k, 0, 0, -1, dropped);
        refs_busy = 0;
      end
    join_none
    wait_complete(30000);
    if (match_first.exists(6) && match_first[6] <= u_check.latest[8])
      fail($sformatf("%s: packet 0 began in cycle %0d, before precinct 2 had surely started",
                     label, match_first[6]));
    finish_match(label, 2, 12, 3, "iiiiii iiiddd", 0);
  endtask

  // Case refone: the packet of precinct 0 of frame 1 has the given number of words, sent 5
  // cycles after the frame start, and the whole packets of precincts 1 to 3 follow at once.
  // The short or long packet holds half 0 until precinct 0 starts, so packet 2 waits there
  // and is used.
  task automatic wrong_first_packet(input int size);
    case_t c;
    int base;
    bit dropped;
    string label;
    c = case_by_name("refone");
    label = $sformatf("refone, packet 0 of %0d words", size);
    watchdog = cycle + 30000;
    start_match(c, 8);
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_video(c, 2, line_period2(c), 0);
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(0, k, 0, 0, -1, dropped);
        wait_frame(base, 1, 4);
        for (int k = 0; k < 4 && !dropped; k++)
          offer_packet(1, k, k == 0 ? size : 0, 0, -1, dropped);
        refs_busy = 0;
      end
    join_none
    wait_complete(25000);
    finish_match(label, 2, 8, 1, "iiii iddd", 0);
  endtask

  // Case twoline: four frames of 64 x 2 back to back, each packet offered from 7 cycles after
  // its frame start as its rout words come back. Precinct 0 of each frame starts after the
  // next frame start and must not be taken for that frame's precinct 0.
  task automatic two_lines_late();
    case_t c;
    int base;
    bit dropped;
    string label;
    c = case_by_name("twoline");
    label = "twoline, packets from N + 7";
    watchdog = cycle + 30000;
    start_match(c, 4);
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_back_video(c, 4, 2 * line_period2(c));
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        offer_packet(0, 0, 0, 0, -1, dropped);
        for (int n = 1; n < 4 && !dropped; n++) begin
          wait_frame(base, n, 6);
          offer_packet(n, 0, 0, 0, -1, dropped);
        end
        refs_busy = 0;
      end
    join_none
    wait_complete(25000);
    finish_match(label, 4, 4, 0, "iddd", 0);
  endtask

  // Case refzero: a whole frame of 64 x 12, then frame 1 of lines 0 and 1 and one beat of
  // line 2 with no packet, cut by frame 2, whose packet of precinct 0, the rout words of
  // frame 1, is sent from 7 cycles after its start. Precinct 0 of frame 1 starts after
  // frame 2 has begun and must not be taken for that frame's precinct 0.
  task automatic cut_after_zero();
    case_t c;
    int base;
    int lines[] = '{12, 2, 12};
    int extra[] = '{0, 1, 0};
    bit dropped;
    string label;
    c = case_by_name("refzero");
    label = "refzero, frame 1 cut after one beat of line 2";
    watchdog = cycle + 40000;
    start_match(c, 13);
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_cut_video(c, lines, extra, line_period2(c));
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        for (int k = 0; k < 6 && !dropped; k++)
          offer_packet(0, k, 0, 0, -1, dropped);
        wait_frame(base, 2, 6);
        skip_loop(6 * u_check.records[0].ref_words);
        // frame 1 gets no group, so the checker counts the next one for frame 2
        u_check.ref_frame = 1;
        offer_packet(2, 0, 0, 0, -1, dropped);
        refs_busy = 0;
      end
    join_none
    wait_complete(35000);
    finish_match(label, 3, 13, 6, "iiiiii i diiiii", 0);
  endtask

  // Case refwait, three frames of 64 x 6 back to back. The bitstream sink holds from the
  // first bitstream beat of frame 1 until 300 cycles after frame 2 has begun, so precinct
  // 2 of frame 1 waits for half 0 and starts after that frame start. Its packet is
  // abandoned after 2 words by the rin_tuser of frame 2, whose packets follow at once.
  // Packet 0 of frame 2 must wait for that start and then serve precinct 0 of frame 2.
  task automatic wait_in_half_of_k();
    case_t c;
    int base;
    int words;
    bit dropped;
    longint bound;
    string label;
    c = case_by_name("refwait");
    label = "refwait, packet 0 of frame 2 in the half of precinct 2";
    watchdog = cycle + 40000;
    start_match(c, 9);
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        send_back_video(c, 3, line_period2(c));
      end
      begin
        refs_busy = 1;
        refs_kill = 0;
        @(negedge clk);
        for (int k = 0; k < 3 && !dropped; k++)
          offer_packet(0, k, 0, 0, -1, dropped);
        wait_frame(base, 1, 6);
        offer_packet(1, 0, 0, 0, -1, dropped);
        offer_packet(1, 1, 0, 0, -1, dropped);
        offer_packet(1, 2, 2, 1, -1, dropped);
        wait_frame(base, 2, 0);
        for (int k = 0; k < 3 && !dropped; k++)
          offer_packet(2, k, 0, 0, -1, dropped);
        refs_busy = 0;
      end
      begin
        wait_packet_open(3);
        bs_hold_percent = 100;
        wait_frame(base, 2, 300);
        bs_hold_percent = 0;
      end
    join_none
    wait_complete(35000);
    if (u_check.bs_first[5] <= u_check.lines_ready[5])
      fail($sformatf("%s: precinct 2 of frame 1 began before frame 2", label));
    // no third word of the waiting packet before E of precinct 2
    bound = u_check.earliest[5];
    if (match_third.exists(6) && match_third[6] < bound)
      fail($sformatf("%s: word 2 of packet 0 of frame 2 taken in cycle %0d, before cycle %0d",
                     label, match_third[6], bound));
    finish_match(label, 3, 9, 1, "iii ddi ddd", 1);
  endtask

  task automatic refmatch_wide();
    late_group();
    early_group();
    late_packets_skipped();
    wrong_first_packet(1);
    wrong_first_packet(2);
    wrong_first_packet(41);
    wrong_first_packet(43);
    two_lines_late();
    cut_after_zero();
    wait_in_half_of_k();
  endtask
