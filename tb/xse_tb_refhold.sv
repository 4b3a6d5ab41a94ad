  // reference packets of other lengths

  function automatic case_t refhold_case(string name, int height);
    case_t c;
    c = case_by_name("clamp");
    c.name = name;
    c.height = height;
    c.lines = height;
    c.frames = 3;
    return c;
  endfunction

  // Frame n gets zeros or the rout words of frame n - 1 once it has started.
  // In frame shaped, packet k is sent with sizes[k] words where that is above
  // 0, and not at all where it is below, the words past the stated length
  // being zeros. Its last word waits until the bitstream packet of its
  // precinct has begun where late[k] is set.
  task automatic send_shaped_refs(input case_t c, input int frames, input int shaped,
                                  input int sizes[], input bit late[]);
    int words;
    int sent;
    int packets;
    int base;
    int r;
    word_t w;
    bit dropped;
    refs_busy = 1;
    refs_kill = 0;
    base = frames_started;
    @(negedge clk);
    for (int n = 0; n < frames; n++) begin
      while (n > 0 && frames_started - base <= n && !refs_kill)
        @(negedge clk);
      packets = n == 0 ? zero_packets(c) : u_check.frame_records(c.first_frame + n - 1);
      words = n == 0 ? reference_words(c.width)
                     : u_check.records[u_check.first_of(c.first_frame + n - 1)].ref_words;
      for (int k = 0; k < packets; k++) begin
        sent = n == shaped && k < sizes.size() && sizes[k] != 0 ? sizes[k] : words;
        for (int i = 0; i < (sent > words ? sent : words); i++) begin
          w.data = '0;
          if (n > 0 && i < words) begin
            while (u_check.loop.size() == 0 && !refs_kill)
              @(negedge clk);
            if (u_check.loop.size() > 0)
              w = u_check.loop.pop_front();
          end
          if (i >= sent)
            continue;
          r = u_check.record_of(n, k, 0);
          if (i == sent - 1 && n == shaped && k < late.size() && late[k] && r >= 0)
            while (!(u_check.bs_next > r || (u_check.bs_next == r && u_check.bs_open)) && !refs_kill)
              @(negedge clk);
          if (refs_kill) begin
            refs_busy = 0;
            return;
          end
          w.user = k == 0 && i == 0;
          w.last = i == sent - 1;
          rin_offer(w, dropped);
          if (dropped) begin
            refs_busy = 0;
            return;
          end
        end
      end
    end
    refs_busy = 0;
  endtask

  // Mode of every record from the first one expected: i for intra coding, d
  // for the difference coding that the record decides.
  task automatic expect_modes(input string modes);
    int r;
    r = u_check.first;
    for (int i = 0; i < modes.len(); i++) begin
      if (modes[i] == " ")
        continue;
      if (u_check.alternative[r] == 0)
        fail($sformatf("frame %0d precinct %0d: no packet taken as either alternative",
                       u_check.records[r].frame, u_check.records[r].index));
      else if (modes[i] == "d" && !(u_check.alternative[r] == 1 && u_check.records[r].diff))
        fail($sformatf("frame %0d precinct %0d: coded intra, expected difference coding",
                       u_check.records[r].frame, u_check.records[r].index));
      else if (modes[i] == "i" && u_check.alternative[r] == 1 && u_check.records[r].diff)
        fail($sformatf("frame %0d precinct %0d: difference coding, expected intra",
                       u_check.records[r].frame, u_check.records[r].index));
      r++;
    end
    if (r != u_check.stop)
      fail($sformatf("%0d modes given for %0d records", r, u_check.stop));
  endtask

  task automatic finish_refhold(input string modes, input int missing);
    status_t st;
    read_status(st);
    expect_ref_missing(st);
    expect_field("status ref_missing", st.ref_missing, missing);
    expect_modes(modes);
    u_check.exact = 0;
    wait_streams();
  endtask

  // Frame 1 sends packet 0 short and packet 1 long, and then at once the
  // packets of precincts 2 and 3. Each of these must wait until the
  // precinct before it in its half has started, and is then used.
  task automatic refhold_pair();
    case_t c;
    int sizes[] = '{100, 184};
    bit late[] = '{0, 0};
    c = refhold_case("refhold", 8);
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 12, NEVER);
    u_check.exact = 1;
    fork
      send_video(c, 3, line_period2(c), 0);
      send_shaped_refs(c, 3, 1, sizes, late);
    join_none
    wait_complete(35000);
    finish_refhold("iiii iidd dddd", 2);
  endtask

  // Packet 1 of frame 1, long or short, ends only once its bitstream packet
  // has begun, so it holds nothing, and packet 3 must still be used.
  task automatic refhold_late(input int packet_1_words);
    case_t c;
    int sizes[];
    bit late[] = '{0, 1};
    sizes = '{100, packet_1_words};
    c = refhold_case("refhold", 8);
    watchdog = cycle + 30000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 8, NEVER);
    u_check.exact = 1;
    fork
      send_video(c, 2, line_period2(c), 0);
      send_shaped_refs(c, 2, 1, sizes, late);
    join_none
    wait_complete(25000);
    finish_refhold("iiii iidd", 2);
  endtask

  // Frame 1 is cut after 10 of 16 lines, so precinct 5 never starts, and its
  // packet comes short, or whole with complete set, while packets 6 and 7
  // are not sent. With paused the video waits until that packet has been
  // written, so what it holds is given up after the frame start. Otherwise
  // the bitstream sink holds the coder in precinct 3 until 50 cycles after
  // the frame start, so the last word of packet 5 still waits for the coder
  // there and is dropped. Either way precinct 1 of frame 2 must get its
  // packet in time.
  task automatic refhold_cut(input bit paused, input bit complete = 0);
    case_t c;
    int sizes[] = '{0, 0, 0, 0, 0, 2, -1, -1};
    bit late[] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int lines[];
    int extra[];
    int base;
    if (complete)
      sizes[5] = 0;
    c = refhold_case("refcut", 16);
    watchdog = cycle + 80000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 21, NEVER);
    u_check.exact = 1;
    base = frames_started;
    fork
      if (!paused) begin
        wait_packet_open(11);
        bs_hold_percent = 100;
        while (frames_started - base < 3 && !video_kill)
          @(negedge clk);
        wait_cycles(50);
        bs_hold_percent = 0;
      end
      begin
        if (paused) begin
          lines = '{16, 10};
          extra = '{0, 0};
          send_cut_video(c, lines, extra, line_period2(c));
          while (u_check.bs_next < 12 && !video_kill)
            @(negedge clk);
          wait_cycles(20);
          lines = '{16};
          extra = '{0};
        end else begin
          lines = '{16, 10, 16};
          extra = '{0, 0, 0};
        end
        send_cut_video(c, lines, extra, line_period2(c));
      end
      send_shaped_refs(c, 3, 1, sizes, late);
    join_none
    wait_complete(70000);
    finish_refhold("iiiiiiii ddddi dddddiii", 3);
  endtask

  task automatic refhold_ring();
    refhold_pair();
    refhold_late(184);
    refhold_late(100);
    refend_back();
  endtask

  task automatic refhold_resize();
    refhold_cut(1);
    refhold_cut(0);
    refhold_cut(1, 1);
    refhold_cut(0, 1);
    refend_cut();
  endtask

  // the last packet of a frame that ends after the next frame start

  localparam int END_ON_TIME = 0;
  localparam int END_LATE = 1;
  localparam int END_SHORT = 2;
  localparam int END_LONG = 3;

  function automatic string end_name(int kind);
    case (kind)
      END_ON_TIME: return "on time";
      END_LATE: return "late";
      END_SHORT: return "short";
      default: return "long";
    endcase
  endfunction

  // Frame 0 whole, frame 1 after a line period, and frame 2 at once after
  // the last beat of frame 1, or cutting frame 1 after cut_lines lines and 10
  // beats.
  task automatic send_end_video(input case_t c, input bit cut, input int period2,
                                input int cut_lines = 4);
    longint start;
    int lines;
    int extra;
    int beats;
    bit dropped;
    video_busy = 1;
    video_kill = 0;
    beats = c.width * 3 / 4;
    @(negedge clk);
    for (int f = 0; f < 3; f++) begin
      lines = f == 1 && cut ? cut_lines : 8;
      extra = f == 1 && cut ? 10 : 0;
      if (f == 1) begin
        wait_cycles(period2 / 2);
        @(negedge clk);
      end
      start = cycle;
      for (int y = 0; y < lines + (extra > 0); y++) begin
        while (cycle < start + longint'(y) * period2 / 2 && !video_kill)
          @(negedge clk);
        for (int j = 0; j < (y < lines ? beats : extra); j++) begin
          video_offer(beat(c, c.first_frame + f, y, j), j == beats - 1, y == 0 && j == 0, dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
        end
      end
    end
    video_busy = 0;
  endtask

  // Part p of case refback or refend: frame 1 of the part ends after the start of frame
  // 2, back to back with it (precinct 3 starts after frame 2 has begun) or
  // cut inside line 4 with both sinks held from the last precinct of frame 0
  // to 300 cycles after the cut, so that precinct 1 waits for its buffer half
  // and starts after the cut as the last precinct. Its packet, which comes
  // from precinct 1 or 3 of frame 0, is whole and in time, whole and late
  // (its last word waits until the bitstream packet of its precinct has
  // begun), of half its length or 4 words too long. The packets of frame 2
  // follow at once.
  // Every precinct's mode, ref_missing and the status counts are exact.
  task automatic refend(input int part, input bit cut, input int kind);
    case_t c;
    status_t st;
    int sizes[];
    bit late[];
    int k;
    int lo;
    int hi;
    int base;
    string modes;
    string ending;
    c = case_by_name(cut ? "refend" : "refback");
    c.frames = 3;
    c.first_frame = 3 * part;
    k = cut ? 1 : 3;
    sizes = new[k + 1];
    late = new[k + 1];
    foreach (sizes[i])
      sizes[i] = 0;
    foreach (late[i])
      late[i] = 0;
    if (kind == END_SHORT)
      sizes[k] = reference_words(c.width) / 2;
    if (kind == END_LONG)
      sizes[k] = reference_words(c.width) + 4;
    late[k] = kind == END_LATE;
    watchdog = cycle + 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    lo = u_check.first_of(c.first_frame);
    hi = lo + u_check.frame_records(c.first_frame) + u_check.frame_records(c.first_frame + 1)
       + u_check.frame_records(c.first_frame + 2);
    u_check.expect_range(lo, hi, NEVER);
    u_check.exact = 1;
    base = frames_started;
    fork
      send_end_video(c, cut, line_period2(c));
      send_shaped_refs(c, 3, 1, sizes, late);
      if (cut) begin
        wait_packet_open(lo + 3);
        hold_sinks(1);
        while (frames_started - base < 3 && !video_kill)
          @(negedge clk);
        wait_cycles(300);
        hold_sinks(0);
      end
    join_none
    wait_complete(35000);
    ending = "back to back";
    if (cut)
      ending = "cut inside line 4, sinks held";
    $display("%s frame %0d, %s, last packet %s", c.name, c.first_frame + 1, ending,
             end_name(kind));
    read_status(st);
    check_counts(st, 3, hi - lo, hi - 1);
    expect_field("status overruns", st.overruns, cut ? 1 : 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    if (u_check.free_total != 0)
      fail($sformatf("refend frame %0d: %0d precincts in the free window", c.first_frame + 1,
                     u_check.free_total));
    if (cut)
      modes = kind == END_ON_TIME ? "iiii dd ddii" : "iiii di ddii";
    else
      modes = kind == END_ON_TIME ? "iiii dddd dddd" : "iiii dddi dddd";
    finish_refhold(modes, (kind != END_ON_TIME) + (cut ? 2 : 0));
  endtask

  task automatic refend_back();
    for (int kind = END_ON_TIME; kind <= END_LONG; kind++)
      refend(kind, 0, kind);
  endtask

  task automatic refend_cut();
    for (int kind = END_ON_TIME; kind <= END_LONG; kind++)
      refend(kind, 1, kind);
  endtask
