  // reference packets matched to their frame and precinct

  // The video starts a little after the first packet, so that a rin_tuser word never
  // waits at the head on the frame start's cycle.
  localparam int VIDEO_AFTER = 100;

  // packet on offer, for the stall monitor, with its entry in the plan
  int offer_record = -1;
  int offer_word = 0;
  int offer_before = -1;
  int offer_entry = -1;

  // plan entry of a restart right behind a whole packet, and the record of that packet
  int restart_entry = -1;
  int restart_record = -1;

  bit     match_watch = 0;
  longint match_stall[$];
  int     match_stall_record[$];
  int     match_stall_word[$];
  int     match_stall_before[$];
  int     match_stall_entry[$];
  longint match_second[int];
  longint match_third[int];
  longint match_first[int];
  longint match_taken[$];
  int     match_taken_entry[$];
  longint match_start[$];

  // plan entries of a group of a frame without a line pair, and the frame start that ends
  // that frame
  int empty_entry = -1;
  int empty_end = -1;
  int empty_next = -1;

  always @(posedge clk)
    if (match_watch && rst_n && vid_tvalid && vid_tready && vid_tuser)
      match_start.push_back(cycle);

  always @(posedge clk)
    if (match_watch && rst_n && rin_tvalid) begin
      if (!rin_tready) begin
        match_stall.push_back(cycle);
        match_stall_record.push_back(offer_record);
        match_stall_word.push_back(offer_word);
        match_stall_before.push_back(offer_before);
        match_stall_entry.push_back(offer_entry);
      end else begin
        if (offer_entry >= 0) begin
          match_taken.push_back(cycle);
          match_taken_entry.push_back(offer_entry);
        end
        if (offer_record >= 0) begin
          if (offer_word == 0)
            match_first[offer_record] = cycle;
          if (offer_word == 1)
            match_second[offer_record] = cycle;
          if (offer_word == 2)
            match_third[offer_record] = cycle;
        end
      end
    end

  task automatic watch_match();
    match_stall.delete();
    match_stall_record.delete();
    match_stall_word.delete();
    match_stall_before.delete();
    match_stall_entry.delete();
    match_second.delete();
    match_third.delete();
    match_first.delete();
    match_taken.delete();
    match_taken_entry.delete();
    match_start.delete();
    empty_entry = -1;
    empty_end = -1;
    empty_next = -1;
    offer_record = -1;
    offer_before = -1;
    offer_entry = -1;
    restart_record = -1;
    match_watch = 1;
  endtask

  // cycle in which the given word of plan entry e was taken, 0 if it was not
  function automatic longint taken_at(int e, int word);
    int n = 0;
    foreach (match_taken[i])
      if (match_taken_entry[i] == e) begin
        if (n == word)
          return match_taken[i];
        n++;
      end
    return 0;
  endfunction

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

  // A restart right behind a whole packet of precinct p, which holds its half until p
  // starts, takes two words and then waits for that start, which comes by U of p. The
  // head word is judged in the cycle after the start and leaves the queue a cycle later.
  localparam int RESTART_RELEASE = 2;

  function automatic bit restart_held_at(longint at, int r);
    return r >= 0 && r == restart_record && taken_at(restart_entry, 1) != 0
        && at > taken_at(restart_entry, 1) && at <= u_check.latest[r] + RESTART_RELEASE;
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

  // A group of a frame without a line pair belongs to that frame, which starts nothing. Its
  // packet may wait for its half from its second word taken until two cycles after the next
  // frame start, which ends that frame and drops its packets at once.
  function automatic bit empty_held_at(longint at, int e);
    return e >= empty_entry && e < empty_end && empty_next < match_start.size()
        && taken_at(e, 1) != 0 && at > taken_at(e, 1) && at <= match_start[empty_next] + 2;
  endfunction

  task automatic expect_rin_stalls(input string label);
    int wrong = 0;
    foreach (match_stall[i])
      if (!held_at(match_stall[i], match_stall_record[i])
          && !(match_stall_word[i] < 2 && held_at(match_stall[i], match_stall_before[i]))
          && !restart_held_at(match_stall[i], match_stall_record[i])
          && !frame_read_at(match_stall[i], match_stall_record[i], match_stall_word[i])
          && !empty_held_at(match_stall[i], match_stall_entry[i])) begin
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
  // before, in order, or zeros with zeros set, or with again set the words of the packet
  // sent before. Packet k of frame n sends its first sent words (all with sent 0) and ends
  // with rin_tlast unless open is set. Its last word waits until the bitstream packet of
  // record hold has begun, where hold is a record. With spacing above 1 a word is offered
  // every spacing cycles.
  logic [63:0] sent_words[$];

  task automatic offer_packet(input int n, input int k, input int sent, input bit open,
                              input int hold, output bit dropped, input bit zeros = 0,
                              input int spacing = 0, input bit again = 0);
    word_t w;
    int words;
    int r;
    words = reference_words(u_check.records[u_check.first].width);
    r = u_check.record_of(n, k, 0);
    if (sent == 0)
      sent = words;
    dropped = 0;
    if (!again)
      sent_words.delete();
    for (int i = 0; i < (sent > words ? sent : words); i++) begin
      w.data = '0;
      if (again)
        w.data = i < sent_words.size() ? sent_words[i] : '0;
      else begin
        if (n > 0 && !zeros && i < words) begin
          while (u_check.loop.size() == 0 && !refs_kill)
            @(negedge clk);
          if (u_check.loop.size() > 0)
            w = u_check.loop.pop_front();
        end
        sent_words.push_back(w.data);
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
      if (i < sent - 1)
        repeat (spacing - 1)
          @(negedge clk);
    end
    offer_before = r;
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
                              input int missing, input string modes, input int overruns);
    status_t st;
    read_status(st);
    check_counts(st, frames, records, records - 1);
    expect_field("status overruns", st.overruns, overruns);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("%s: %0d precincts in the free window", label, u_check.free_total));
    expect_ref_missing(st);
    expect_field("status ref_missing", st.ref_missing, missing);
    expect_modes(modes);
    expect_rin_stalls(label);
    u_check.exact = 0;
    u_check.first_whole = 0;
    wait_streams();
  endtask

  // The packets of a task stand in one plan, sent by one call of offer_packet, since a
  // build in Verilator copies a task with timing controls into each place that calls it.
  // Each packet may first wait for its gate: a frame start (a = frame, b = cycles after
  // it), a video beat (a = frame, b = line, c = beat), the bitstream packet of record a, or
  // b cycles after the beat that closes record a once the bitstream packet of the record
  // before it has begun. Skip drops words of the loop-back queue first. A packet with again
  // set restarts the group of frame n with the words of the packet before it. A packet with
  // n = -1 belongs to a frame without a line pair, so it serves no record and sends zeros.
  localparam int GATE_NONE = 0;
  localparam int GATE_FRAME = 1;
  localparam int GATE_BEAT = 2;
  localparam int GATE_BS = 3;
  localparam int GATE_CLOSED = 4;

  typedef struct {
    int n;
    int k;
    int sent;
    bit open;
    int hold;
    bit zeros;
    int gate;
    int a;
    int b;
    int c;
    int skip;
    int spacing;
    bit again;
  } offer_t;

  offer_t plan[$];

  function automatic void plan_packet(int n, int k, int sent = 0, bit open = 0, int hold = -1,
                                      bit zeros = 0, int gate = GATE_NONE, int a = 0,
                                      int b = 0, int c = 0, int skip = 0, int spacing = 0,
                                      bit again = 0);
    offer_t o;
    o.n = n;
    o.k = k;
    o.sent = sent;
    o.open = open;
    o.hold = hold;
    o.zeros = zeros;
    o.gate = gate;
    o.a = a;
    o.b = b;
    o.c = c;
    o.skip = skip;
    o.spacing = spacing;
    o.again = again;
    plan.push_back(o);
  endfunction

  // whole packets first to first + count - 1 of frame n, the first behind the gate
  function automatic void plan_group(int n, int count, int gate = GATE_NONE, int a = 0,
                                     int b = 0, int c = 0);
    for (int k = 0; k < count; k++)
      plan_packet(n, k, 0, 0, -1, 0, k == 0 ? gate : GATE_NONE, a, b, c);
  endfunction

  function automatic bit gate_open(offer_t o, int base);
    case (o.gate)
      GATE_FRAME: return frames_started - base > o.a;
      GATE_BEAT: return u_check.video_frame == o.a && u_check.video_line == o.b
                        && u_check.video_beat >= o.c;
      GATE_BS: return u_check.bs_next > o.a || (u_check.bs_next == o.a && u_check.bs_open);
      GATE_CLOSED: return u_check.lines_ready[o.a] != 0
                          && cycle >= u_check.lines_ready[o.a] + longint'(o.b)
                          && (u_check.bs_next >= o.a || u_check.bs_open);
      default: return 1;
    endcase
  endfunction

  task automatic send_plan(input int base);
    bit dropped;
    refs_busy = 1;
    refs_kill = 0;
    @(negedge clk);
    foreach (plan[i]) begin
      while (!gate_open(plan[i], base) && !refs_kill)
        @(negedge clk);
      if (plan[i].gate == GATE_FRAME)
        repeat (plan[i].b)
          @(negedge clk);
      // words of a frame that the frame buffer does not send, so the checker counts the
      // next group for frame n
      for (int w = 0; w < plan[i].skip && !refs_kill; w++) begin
        while (u_check.loop.size() == 0 && !refs_kill)
          @(negedge clk);
        if (u_check.loop.size() > 0)
          void'(u_check.loop.pop_front());
      end
      if (plan[i].skip > 0)
        u_check.ref_frame = plan[i].n - 1;
      if (plan[i].again)
        u_check.restart_group(plan[i].n);
      if (plan[i].n < 0 && plan[i].k == 0)
        u_check.skip_group();
      offer_entry = i;
      offer_packet(plan[i].n, plan[i].k, plan[i].sent, plan[i].open, plan[i].hold, dropped,
                   plan[i].zeros, plan[i].spacing, plan[i].again);
      offer_entry = -1;
      if (dropped)
        break;
    end
    refs_busy = 0;
  endtask

  // a video beat every spacing cycles, frame f of lines[f] lines and extra[f] beats
  task automatic send_spaced_video(input case_t c, input int lines[], input int extra[],
                                   input int spacing);
    int beats;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    beats = c.width * 3 / 4;
    @(negedge clk);
    for (int f = 0; f < lines.size(); f++)
      for (int y = 0; y <= lines[f]; y++)
        for (int j = 0; j < (y < lines[f] ? beats : extra[f]); j++) begin
          video_offer(beat(c, f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
          repeat (spacing - 1)
            @(negedge clk);
        end
    video_busy = 0;
  endtask

  localparam int VIDEO_BACK = 0;
  localparam int VIDEO_SPACED = 1;
  localparam int VIDEO_LINES = 2;
  localparam int VIDEO_CUT = 3;

  localparam int MATCH_LATE_GROUP = 0;
  localparam int MATCH_EARLY_GROUP = 1;
  localparam int MATCH_LATE_PACKETS = 2;
  localparam int MATCH_WRONG_FIRST = 3;
  localparam int MATCH_TWO_LINES = 4;
  localparam int MATCH_CUT_ZERO = 5;
  localparam int MATCH_WAIT_K = 6;
  localparam int MATCH_SPAN = 7;
  localparam int MATCH_SPAN_HELD = 8;
  localparam int MATCH_NEVER = 9;
  localparam int MATCH_RESTART = 10;
  localparam int MATCH_EMPTY = 11;

  // bytes of one precinct in the run that the next run is compared with
  int          baseline_bytes = 0;
  logic [31:0] baseline_crc = '0;

  task automatic expect_baseline(input string label, input int r, input string what);
    if (u_check.bs_bytes_of[r] != baseline_bytes || u_check.bs_crc_of[r] != baseline_crc)
      fail($sformatf("%s: %s gave %0d bytes, crc %08x; %0d bytes, crc %08x without %s", label,
                     record_name(r), u_check.bs_bytes_of[r], u_check.bs_crc_of[r],
                     baseline_bytes, baseline_crc, what));
  endtask

  // One task of section Packets and their frame of the testbench description. Each starts
  // with a core reset, sends its video and its plan of packets, holds the bitstream sink
  // from the bitstream packet of record hold_from until hold_after cycles after frame
  // hold_frame has begun, or for hold_for cycles, and checks every precinct's mode,
  // ref_missing, the status counts and the holds of rin_tready.
  task automatic refmatch(input int test, input int size);
    case_t c;
    int video;
    int period2;
    int spacing;
    int lines[];
    int extra[];
    int records;
    int frames;
    int missing;
    int overruns;
    int hold_from;
    int hold_frame;
    int hold_after;
    int hold_for;
    int base;
    int entry;
    int r;
    int early;
    longint bound;
    string modes;
    string label;
    plan.delete();
    hold_from = -1;
    hold_frame = 0;
    hold_after = 0;
    hold_for = 0;
    overruns = 0;
    spacing = 2;
    entry = -1;
    lines = '{0};
    extra = '{0};
    case (test)
      // Four frames back to back with lines at the line period. The frame buffer is a frame
      // late with frame 1: its packets open with rin_tuser in line 7 of frame 1, after
      // precinct 2 has started, and the last word of packet 3 waits until the bitstream
      // packet of precinct 3 has begun. The bitstream sink holds from the first beat of
      // precinct 1 until 100 cycles after frame 2 has begun, so that precinct 2 holds half 0
      // past that frame start. Every packet of the group belongs to frame 1 and is dropped.
      // Frame 2 gets its packets once the bitstream packet of its precinct 0 has begun.
      MATCH_LATE_GROUP: begin
        c = case_by_name("refgroup");
        label = "refgroup, group of frame 1 opened in its last line";
        video = VIDEO_BACK;
        period2 = line_period2(c);
        frames = 4;
        records = 16;
        plan_group(0, 4);
        plan_group(1, 3, GATE_BEAT, 1, 7, 4);
        plan_packet(1, 3, 0, 0, 7);
        plan_group(2, 4, GATE_BS, 8);
        plan_group(3, 4, GATE_FRAME, 3);
        hold_from = 5;
        hold_frame = 2;
        hold_after = 100;
        missing = 5;
        modes = "iiii iiii iddd dddd";
        overruns = 1;
      end
      // A whole frame, then frame 1 of lines 0 and 1 and one beat of line 2, cut by frame 2.
      // Frame 1 gets its packet of precinct 0 at its start, and the group of frame 2 opens
      // with rin_tuser 10 beats into line 1 of frame 1, or right behind that packet with size
      // set: a packet of zeros, then the rout words of precincts 1 to 3 of frame 0. Its
      // rin_tuser word waits behind the whole reference of precinct 0 until that precinct
      // starts after frame 2 has begun, and still belongs to frame 1, so the group is dropped.
      MATCH_EARLY_GROUP: begin
        c = case_by_name("refearly");
        label = size == 0 ? "refearly, group of frame 2 opened in frame 1"
                          : "refearly, group of frame 2 right behind the packet of frame 1";
        video = VIDEO_CUT;
        lines = '{8, 2, 8};
        extra = '{0, 1, 0};
        frames = 3;
        records = 9;
        plan_group(0, 4);
        plan_group(1, 1, GATE_FRAME, 1, 6);
        plan_packet(2, 0, 0, 0, -1, 1, size == 0 ? GATE_BEAT : GATE_NONE, 1, 1, 10);
        for (int k = 1; k < 4; k++)
          plan_packet(2, k);
        missing = 4;
        modes = "iiii d iiii";
      end
      // Two frames of 256 x 12 back to back with a video beat every other cycle. Packets 0
      // to 2 of frame 1 come from 10 cycles after the beat that closes precinct 2 and the
      // first bitstream beat of precinct 1, by which precinct 2 has started, and packets 3
      // to 5 right behind them. The late packets are dropped one word a cycle, so the others
      // come in time.
      MATCH_LATE_PACKETS: begin
        c = case_by_name("refskip");
        label = "refskip, packets 0 to 2 late";
        video = VIDEO_SPACED;
        lines = '{12, 12};
        extra = '{0, 0};
        frames = 2;
        records = 12;
        plan_group(0, 6);
        plan_group(1, 6, GATE_CLOSED, 8, 10);
        missing = 3;
        modes = "iiiiii iiiddd";
      end
      // The packet of precinct 0 of frame 1 has size words, sent 5 cycles after the frame
      // start, and the whole packets of precincts 1 to 3 follow at once. It holds half 0
      // until precinct 0 starts, so packet 2 waits there and is used.
      MATCH_WRONG_FIRST: begin
        c = case_by_name("refone");
        label = $sformatf("refone, packet 0 of %0d words", size);
        video = VIDEO_LINES;
        frames = 2;
        records = 8;
        plan_group(0, 4);
        plan_packet(1, 0, size, 0, -1, 0, GATE_FRAME, 1, 4);
        for (int k = 1; k < 4; k++)
          plan_packet(1, k);
        missing = 1;
        modes = "iiii iddd";
      end
      // Four frames of 64 x 2 back to back at twice the line period, each packet offered
      // from 7 cycles after its frame start as its rout words come back. Precinct 0 of each
      // frame starts after the next frame start and must not make that frame's packet late.
      MATCH_TWO_LINES: begin
        c = case_by_name("twoline");
        label = "twoline, packets from N + 7";
        video = VIDEO_BACK;
        period2 = 2 * line_period2(c);
        frames = 4;
        records = 4;
        plan_group(0, 1);
        for (int n = 1; n < 4; n++)
          plan_group(n, 1, GATE_FRAME, n, 6);
        missing = 0;
        modes = "iddd";
      end
      // A whole frame of 64 x 12, then frame 1 of lines 0 and 1 and one beat of line 2 with
      // no packet, cut by frame 2, whose packet of precinct 0, the rout words of frame 1,
      // comes from 7 cycles after its start. Precinct 0 of frame 1 starts after frame 2 has
      // begun and must not make the packet late.
      MATCH_CUT_ZERO: begin
        c = case_by_name("refzero");
        label = "refzero, frame 1 cut after one beat of line 2";
        video = VIDEO_CUT;
        lines = '{12, 2, 12};
        extra = '{0, 1, 0};
        frames = 3;
        records = 13;
        plan_group(0, 6);
        plan_packet(2, 0, 0, 0, -1, 0, GATE_FRAME, 2, 6, 0, 6 * reference_words(c.width));
        missing = 6;
        modes = "iiiiii i diiiii";
      end
      // Four frames back to back with a beat in every cycle, each a small change from the one
      // before. Frame 1 gets packets 0 and 1 at its start and packet 2 only once frame 3 has
      // begun, and frames 2 and 3 get none. Packet 2 belongs to frame 1 and is late, so
      // precinct 2 of frame 2, which starts after frame 3 has begun in the half where packet 2
      // goes, has no reference and must give the bytes of the run without packet 2 (size 1).
      MATCH_SPAN: begin
        c = case_by_name("refspan");
        label = size == 0 ? "refspan, packet 2 of frame 1 after the start of frame 3"
                          : "refspan, no packet 2 of frame 1";
        video = VIDEO_BACK;
        period2 = 0;
        frames = 4;
        records = 12;
        plan_group(0, 3);
        plan_group(1, 2, GATE_FRAME, 1, 6);
        entry = plan.size();
        if (size == 0)
          plan_packet(1, 2, 0, 0, -1, 0, GATE_FRAME, 3, 4);
        missing = 7;
        modes = "iii ddi iii iii";
        overruns = 7;
      end
      // Frames 0 and 1 whole, frame 2 of lines 0 and 1 and one beat of line 2, and frame 3,
      // back to back with a video beat every 4 cycles. Packet 2 of frame 1 comes one word in
      // 16 cycles from line 5 of frame 1 until after frame 3 has begun. The bitstream sink
      // holds for 1,500 cycles from the bitstream packet of precinct 1 of frame 1, so that
      // precinct 2 of frame 1, which starts at the end of its frame, holds half 0 past the
      // start of frame 3, where precinct 0 of frame 2 is still due. The packet is late from
      // the start of precinct 2 on, and every word must be dropped at once, the last one too.
      MATCH_SPAN_HELD: begin
        c = case_by_name("refspancut");
        label = "refspancut, packet 2 of frame 1 past the start of frame 3";
        video = VIDEO_SPACED;
        spacing = 4;
        lines = '{6, 6, 2, 6};
        extra = '{0, 0, 1, 0};
        frames = 4;
        records = 10;
        plan_group(0, 3);
        plan_group(1, 2, GATE_FRAME, 1, 6);
        entry = plan.size();
        plan_packet(1, 2, 0, 0, -1, 0, GATE_BEAT, 1, 5, 3, 0, 16);
        hold_from = 4;
        hold_for = 1500;
        missing = 5;
        modes = "iii ddi i iii";
        overruns = 2;
      end
      // A whole frame, frame 1 cut 10 beats into line 4 after its precinct 1 has started, and
      // a whole frame 2 at the line period. Frame 1 gets packets 0 and 1 at its start and
      // packet 2, of a precinct that it never starts, right after frame 2 has ended. The
      // bitstream sink holds for 2,000 cycles from the bitstream packet of precinct 0 of frame
      // 2, so that precinct 2 of frame 2 is still due in half 0 when the packet comes. The
      // packet must be dropped at once, and frame 2, which gets no packets, is coded intra.
      MATCH_NEVER: begin
        c = case_by_name("refnever");
        label = "refnever, packet 2 of the cut frame 1 after the end of frame 2";
        video = VIDEO_CUT;
        lines = '{6, 4, 6};
        extra = '{0, 10, 0};
        frames = 3;
        records = 8;
        plan_group(0, 3);
        plan_group(1, 2, GATE_FRAME, 1, 6);
        entry = plan.size();
        plan_packet(1, 2, 0, 0, -1, 0, GATE_BEAT, 2, 6, 0);
        hold_from = 5;
        hold_for = 2000;
        missing = 3;
        modes = "iii dd iii";
        overruns = 1;
      end
      // Two frames of the same picture with a video beat every 9 cycles. Frame 1 gets its
      // whole packet 0 from 10 cycles after its start, right behind it a restart of size
      // words of the same packet without rin_tlast, and then a second restart with the whole
      // packets 0 to 3, one word a cycle. The whole packet 0 holds half 0 until precinct 0
      // starts, so at most two words of the restarts come in before that start, and precinct
      // 0 keeps the bytes of the run without restarts (size 0).
      MATCH_RESTART: begin
        c = case_by_name("refrestart");
        label = size == 0 ? "refrestart, no restart"
                          : $sformatf("refrestart, restart of %0d words behind packet 0", size);
        video = VIDEO_SPACED;
        spacing = 9;
        lines = '{8, 8};
        extra = '{0, 0};
        frames = 2;
        records = 8;
        plan_group(0, 4);
        plan_packet(1, 0, 0, 0, -1, 0, GATE_FRAME, 1, 9);
        if (size > 0) begin
          entry = plan.size();
          plan_packet(1, 0, size, 1, -1, 0, GATE_NONE, 0, 0, 0, 0, 0, 1);
          plan_packet(1, 0, 0, 0, -1, 0, GATE_NONE, 0, 0, 0, 0, 0, 1);
        end
        for (int k = 1; k < 4; k++)
          plan_packet(1, k);
        missing = 0;
        modes = "iiii dddd";
      end
      // Frames 0 and 1 of 128 x 6, frame 2 of 10 beats of line 0, or with size 1 and 2 of
      // line 0 and 6 beats of line 1, and frame 3, a video beat every 12 cycles. Frame 2 has
      // no line pair and takes no record, so frame 3 is frame 2 in the records. Packet 0 of
      // frame 1 is a single word, so precinct 0 is coded intra and its coder leaves half 0 to
      // the reference input at once. The bitstream sink holds from the bitstream packet of
      // that precinct until 300 cycles after frame 3 begins, so precinct 2 of frame 1 is
      // still due when frame 2 ends. Packet 2 of frame 1 comes after frame 3 has begun, or
      // with size 2 after frame 2 has begun, followed by a group of zeros that frame 2 opens.
      // Its group was opened in frame 1, so it serves precinct 2 there, and the group of
      // frame 2 is dropped.
      MATCH_EMPTY: begin
        c = case_by_name("refempty");
        label = size == 0 ? "refempty, a frame of 10 beats after frame 1"
              : size == 1 ? "refempty, a frame of a line and 6 beats after frame 1"
                          : "refempty, a frame of a line and 6 beats with its own group";
        video = VIDEO_SPACED;
        spacing = 12;
        lines = '{6, 6, 0, 6};
        extra = '{0, 0, 10, 0};
        if (size > 0) begin
          lines[2] = 1;
          extra[2] = 6;
        end
        frames = 4;
        records = 9;
        plan_group(0, 3);
        plan_packet(1, 0, 1, 0, -1, 0, GATE_BS, 2);
        plan_packet(1, 1);
        entry = plan.size();
        plan_packet(1, 2, 0, 0, -1, 0, GATE_FRAME, size == 2 ? 2 : 3, 4);
        for (int k = 0; size == 2 && k < 3; k++)
          plan_packet(-1, k, 0, 0, -1, 1);
        plan_group(2, 3, GATE_FRAME, 3);
        hold_from = 3;
        hold_frame = 3;
        hold_after = 300;
        missing = 1;
        modes = "iii idd ddd";
        overruns = 1;
      end
      // Three frames of 64 x 6 back to back. The bitstream sink holds from the first beat
      // of frame 1 until 300 cycles after frame 2 has begun, so precinct 2 of frame 1 waits
      // for half 0 and starts after that frame start. Its packet is abandoned after 2 words
      // by the rin_tuser of frame 2, whose packets follow at once. Packet 0 of frame 2 must
      // wait for that start and then serve precinct 0 of frame 2.
      default: begin
        c = case_by_name("refwait");
        label = "refwait, packet 0 of frame 2 in the half of precinct 2";
        video = VIDEO_BACK;
        period2 = line_period2(c);
        frames = 3;
        records = 9;
        plan_group(0, 3);
        plan_group(1, 2, GATE_FRAME, 1, 6);
        plan_packet(1, 2, 2, 1);
        plan_group(2, 3, GATE_FRAME, 2);
        hold_from = 3;
        hold_frame = 2;
        hold_after = 300;
        missing = 1;
        modes = "iii ddi ddd";
        overruns = 1;
      end
    endcase

    watchdog = cycle + 60000;
    start_match(c, records);
    if (test == MATCH_RESTART && size > 0) begin
      u_check.first_whole = 1;
      restart_entry = entry;
      restart_record = u_check.record_of(1, 0, 0);
    end
    if (test == MATCH_EMPTY && size == 2) begin
      empty_entry = entry + 1;
      empty_end = entry + 4;
      empty_next = 3;
    end
    base = frames_started;
    fork
      begin
        wait_cycles(VIDEO_AFTER);
        case (video)
          VIDEO_BACK: send_back_video(c, frames, period2);
          VIDEO_SPACED: send_spaced_video(c, lines, extra, spacing);
          VIDEO_LINES: send_video(c, frames, line_period2(c), 0);
          default: send_cut_video(c, lines, extra, line_period2(c));
        endcase
      end
      send_plan(base);
      if (hold_from >= 0) begin
        wait_packet_open(hold_from);
        bs_hold_percent = 100;
        if (hold_for > 0)
          wait_cycles(hold_for);
        else begin
          while (frames_started - base <= hold_frame && !video_kill)
            @(negedge clk);
          wait_cycles(hold_after);
        end
        bs_hold_percent = 0;
      end
    join_none
    wait_complete(50000);

    // the stimulus met its plan
    case (test)
      MATCH_LATE_GROUP: begin
        if (!match_first.exists(4) || match_first[4] >= u_check.frame_begin[2]
            || match_first[4] <= u_check.latest[6])
          fail($sformatf("%s: rin_tuser of the group not taken between the start of precinct 2 and frame 2",
                         label));
        if (u_check.bs_last[5] <= u_check.frame_begin[2])
          fail($sformatf("%s: precinct 1 left before frame 2 began, so half 0 was not held",
                         label));
      end
      MATCH_EARLY_GROUP: begin
        if (!match_first.exists(5) || match_first[5] >= u_check.frame_begin[2])
          fail($sformatf("%s: rin_tuser of the group not taken before frame 2 began", label));
        if (u_check.bs_first[4] <= u_check.frame_begin[2])
          fail($sformatf("%s: precinct 0 of frame 1 began before frame 2", label));
      end
      MATCH_LATE_PACKETS:
        if (!match_first.exists(6) || match_first[6] <= u_check.latest[8])
          fail($sformatf("%s: packet 0 not begun after precinct 2 had surely started", label));
      MATCH_WAIT_K: begin
        if (u_check.bs_first[5] <= u_check.lines_ready[5])
          fail($sformatf("%s: precinct 2 of frame 1 began before frame 2", label));
        // no third word of the waiting packet before E of precinct 2
        bound = u_check.earliest[5];
        if (match_third.exists(6) && match_third[6] < bound)
          fail($sformatf("%s: word 2 of packet 0 of frame 2 taken in cycle %0d, before cycle %0d",
                         label, match_third[6], bound));
      end
      // precinct 2 of frame 2 against the run without packet 2
      MATCH_SPAN: begin
        if (u_check.bs_first[8] <= u_check.frame_begin[3])
          fail($sformatf("%s: precinct 2 of frame 2 began before frame 3", label));
        if (size == 0) begin
          if (taken_at(entry, 0) == 0 || taken_at(entry, 0) <= u_check.frame_begin[3])
            fail($sformatf("%s: packet 2 not begun after frame 3 began", label));
          expect_baseline(label, 8, "packet 2 of frame 1");
        end else begin
          baseline_bytes = u_check.bs_bytes_of[8];
          baseline_crc = u_check.bs_crc_of[8];
        end
      end
      // every word of packet 2 taken in the cycle of its offer, with the last three after
      // the start of frame 3
      MATCH_SPAN_HELD: begin
        if (taken_at(entry, 0) == 0 || taken_at(entry, 0) >= u_check.frame_begin[3]
            || taken_at(entry, 72) <= u_check.frame_begin[3])
          fail($sformatf("%s: packet 2 not sent across the start of frame 3", label));
        if (u_check.bs_first[5] <= u_check.frame_begin[3])
          fail($sformatf("%s: precinct 2 of frame 1 began before frame 3", label));
        foreach (match_stall[i])
          if (match_stall_entry[i] == entry) begin
            fail($sformatf("%s: word %0d of packet 2 offered in cycle %0d, %0d cycles after frame 3 began, and taken in cycle %0d",
                           label, match_stall_word[i], match_stall[i],
                           match_stall[i] - u_check.frame_begin[3],
                           taken_at(entry, match_stall_word[i])));
            break;
          end
      end
      // packet 2 after the end of frame 2 and before E of its precinct 2
      MATCH_NEVER:
        if (taken_at(entry, 0) <= u_check.lines_ready[7]
            || taken_at(entry, 0) >= u_check.earliest[7])
          fail($sformatf("%s: packet 2 not begun between the end of frame 2 and E of its precinct 2",
                         label));
      // Two words at most behind the whole packet 0 before E of precinct 0, and the bytes of
      // precinct 0 without the restarts
      MATCH_RESTART: begin
        r = u_check.record_of(1, 0, 0);
        if (size == 0) begin
          baseline_bytes = u_check.bs_bytes_of[r];
          baseline_crc = u_check.bs_crc_of[r];
        end else begin
          if (taken_at(entry, 0) != taken_at(entry - 1, reference_words(c.width) - 1) + 1)
            fail($sformatf("%s: the restart not taken right behind packet 0", label));
          early = 0;
          foreach (match_taken[i])
            if (match_taken_entry[i] >= entry && match_taken[i] < u_check.earliest[r])
              early++;
          if (early > 2)
            fail($sformatf("%s: %0d words behind the whole packet 0 taken before cycle %0d, E of precinct 0; at most 2 may be",
                           label, early, u_check.earliest[r]));
          expect_baseline(label, r, "the restarts");
        end
      end
      // Precinct 2 of frame 1 starts after frame 3 has begun, its packet comes after the
      // start of frame 3, or with size 2 between the starts of frames 2 and 3 ahead of the
      // group of frame 2, whose words are taken without a wait from two cycles after the
      // start of frame 3 on. Packet 0 of frame 3 waits for that precinct and takes no third
      // word before its E.
      MATCH_EMPTY: begin
        if (match_start.size() != 4)
          fail($sformatf("%s: %0d frame starts, 4 planned", label, match_start.size()));
        else begin
          if (u_check.bs_first[5] <= match_start[3])
            fail($sformatf("%s: precinct 2 of frame 1 began before the last frame", label));
          if (size < 2 && taken_at(entry, 0) <= match_start[3])
            fail($sformatf("%s: packet 2 of frame 1 not begun after the last frame began",
                           label));
          if (size == 2) begin
            if (taken_at(entry, 0) <= match_start[2] || taken_at(empty_entry, 0) == 0
                || taken_at(empty_entry, 0) >= match_start[3])
              fail($sformatf("%s: packet 2 of frame 1 and the group of the frame without a line pair not begun between the starts of that frame and the next",
                             label));
            foreach (match_stall[i])
              if (match_stall_entry[i] >= empty_entry && match_stall_entry[i] < empty_end
                  && match_stall[i] > match_start[3] + 2) begin
                fail($sformatf("%s: word %0d of packet %0d of the frame without a line pair offered in cycle %0d, %0d cycles after the next frame began, and taken in cycle %0d",
                               label, match_stall_word[i], match_stall_entry[i] - empty_entry,
                               match_stall[i], match_stall[i] - match_start[3],
                               taken_at(match_stall_entry[i], match_stall_word[i])));
                break;
              end
          end
        end
        bound = u_check.earliest[5];
        if (!match_third.exists(6) || match_third[6] < bound)
          fail($sformatf("%s: word 2 of packet 0 of the last frame not taken at cycle %0d, E of precinct 2 of frame 1, or later",
                         label, bound));
      end
      default: ;
    endcase
    finish_match(label, frames, records, missing, modes, overruns);
  endtask

  task automatic refmatch_wide();
    int tests[] = '{MATCH_LATE_GROUP, MATCH_EARLY_GROUP, MATCH_EARLY_GROUP, MATCH_LATE_PACKETS,
                    MATCH_WRONG_FIRST, MATCH_WRONG_FIRST, MATCH_WRONG_FIRST, MATCH_WRONG_FIRST,
                    MATCH_TWO_LINES, MATCH_CUT_ZERO, MATCH_WAIT_K, MATCH_SPAN, MATCH_SPAN,
                    MATCH_SPAN_HELD, MATCH_NEVER, MATCH_RESTART, MATCH_RESTART, MATCH_RESTART,
                    MATCH_RESTART, MATCH_RESTART, MATCH_RESTART, MATCH_RESTART, MATCH_EMPTY,
                    MATCH_EMPTY, MATCH_EMPTY};
    int sizes[] = '{0, 0, 1, 0, 1, 2, 41, 43, 0, 0, 0, 1, 0, 0, 0, 0, 2, 3, 4, 5, 6, 7, 0, 1, 2};
    foreach (tests[i])
      refmatch(tests[i], sizes[i]);
  endtask
