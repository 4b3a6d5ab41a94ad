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
      packets = n == 0 ? zero_packets(c) : u_check.frame_records(n - 1);
      words = n == 0 ? reference_words(c.width) : u_check.records[u_check.first_of(n - 1)].ref_words;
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

  // Mode of every record from the first: i for intra coding, d for the
  // difference coding that the record decides.
  task automatic expect_modes(input string modes);
    int r;
    r = 0;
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
  // packet comes short while packets 6 and 7 are not sent. With paused the
  // video waits until that packet has been written, so its hold ends with
  // the frame start. Otherwise the bitstream sink holds the coder in
  // precinct 3 until 50 cycles after the frame start, so the last word of
  // packet 5 still waits for the coder there. Either way precinct 1 of frame
  // 2 must get its packet in time.
  task automatic refhold_cut(input bit paused);
    case_t c;
    int sizes[] = '{0, 0, 0, 0, 0, 2, -1, -1};
    bit late[] = '{0, 0, 0, 0, 0, 0, 0, 0};
    int lines[];
    int extra[];
    int base;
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
  endtask

  task automatic refhold_resize();
    refhold_cut(1);
    refhold_cut(0);
  endtask
