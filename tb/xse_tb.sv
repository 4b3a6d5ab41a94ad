`timescale 1ns / 1ps

`include "xse_tb_pkg.sv"
`include "xse_tb_ring.sv"
`include "xse_tb_tdr.sv"
`include "xse_tb_check.sv"
`include "xse_tb_hold.sv"
`include "xse_tb_rules.sv"

module xse_tb;
  import xse_tb_pkg::*;

  localparam int NEVER = 1 << 30;
  localparam int CLEAR_CYCLES = 160;

  // clocks and resets

  real  period_ns = 8.333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring and test clocks are offset so that no edge meets a core edge
  initial begin
    #3.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.0;
    forever #50.0 tap_tck = ~tap_tck;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ports

  logic [15:0] vid_tdata = '0;
  logic        vid_tvalid = 1'b0;
  logic        vid_tready;
  logic        vid_tlast = 1'b0;
  logic        vid_tuser = 1'b0;
  logic [63:0] rin_tdata = '0;
  logic        rin_tvalid = 1'b0;
  logic        rin_tready;
  logic        rin_tlast = 1'b0;
  logic        rin_tuser = 1'b0;
  logic [63:0] rout_tdata;
  logic        rout_tvalid;
  logic        rout_tready = 1'b1;
  logic        rout_tlast;
  logic        rout_tuser;
  logic [63:0] bs_tdata;
  logic [7:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tready = 1'b1;
  logic        bs_tlast;
  logic        ring_sdi;
  logic        ring_sdo;
  logic        ring_upd;
  logic        tap_sel;
  logic        tap_capture;
  logic        tap_shift;
  logic        tap_update;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [15:0] scan_out;
  logic        scan_mode = 1'b0;

  xse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vid_tdata   (vid_tdata),
    .vid_tvalid  (vid_tvalid),
    .vid_tready  (vid_tready),
    .vid_tlast   (vid_tlast),
    .vid_tuser   (vid_tuser),
    .rin_tdata   (rin_tdata),
    .rin_tvalid  (rin_tvalid),
    .rin_tready  (rin_tready),
    .rin_tlast   (rin_tlast),
    .rin_tuser   (rin_tuser),
    .rout_tdata  (rout_tdata),
    .rout_tvalid (rout_tvalid),
    .rout_tready (rout_tready),
    .rout_tlast  (rout_tlast),
    .rout_tuser  (rout_tuser),
    .bs_tdata    (bs_tdata),
    .bs_tkeep    (bs_tkeep),
    .bs_tvalid   (bs_tvalid),
    .bs_tready   (bs_tready),
    .bs_tlast    (bs_tlast),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_sdi    (ring_sdi),
    .ring_sdo    (ring_sdo),
    .ring_upd    (ring_upd),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  xse_tb_ring u_ring (
    .ring_clk (ring_clk),
    .ring_sdi (ring_sdi),
    .ring_upd (ring_upd),
    .ring_sdo (ring_sdo)
  );

  xse_tb_tdr u_tdr (
    .tap_tck     (tap_tck),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo)
  );

  // outputs are judged only once the core reset has acted, because a random
  // start state may offer anything before it
  bit   armed = 0;
  logic checked_rst_n;

  assign checked_rst_n = rst_n & armed;

  xse_tb_check u_check (
    .clk         (clk),
    .rst_n       (checked_rst_n),
    .cycle       (cycle),
    .bs_tdata    (bs_tdata),
    .bs_tkeep    (bs_tkeep),
    .bs_tvalid   (bs_tvalid),
    .bs_tready   (bs_tready),
    .bs_tlast    (bs_tlast),
    .rout_tdata  (rout_tdata),
    .rout_tvalid (rout_tvalid),
    .rout_tready (rout_tready),
    .rout_tlast  (rout_tlast),
    .rout_tuser  (rout_tuser),
    .vid_tvalid  (vid_tvalid),
    .vid_tready  (vid_tready),
    .vid_tlast   (vid_tlast),
    .vid_tuser   (vid_tuser),
    .rin_tvalid  (rin_tvalid),
    .rin_tready  (rin_tready),
    .rin_tlast   (rin_tlast),
    .rin_tuser   (rin_tuser)
  );

  xse_tb_rules u_rules (
    .clk         (clk),
    .rst_n       (checked_rst_n),
    .cycle       (cycle),
    .bs_tdata    (bs_tdata),
    .bs_tkeep    (bs_tkeep),
    .bs_tvalid   (bs_tvalid),
    .bs_tready   (bs_tready),
    .bs_tlast    (bs_tlast),
    .rout_tdata  (rout_tdata),
    .rout_tvalid (rout_tvalid),
    .rout_tready (rout_tready),
    .rout_tlast  (rout_tlast)
  );

  xse_tb_hold #(.WIDTH(73), .NAME("bs")) u_bs_hold (
    .clk     (clk),
    .rst_n   (checked_rst_n),
    .valid   (bs_tvalid),
    .ready   (bs_tready),
    .payload ({bs_tdata, bs_tkeep, bs_tlast})
  );

  xse_tb_hold #(.WIDTH(66), .NAME("rout")) u_rout_hold (
    .clk     (clk),
    .rst_n   (checked_rst_n),
    .valid   (rout_tvalid),
    .ready   (rout_tready),
    .payload ({rout_tdata, rout_tlast, rout_tuser})
  );

  // errors and the end of a run

  int     errors = 0;
  longint watchdog = 400000;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic expect_field(input string name, input int unsigned got, input int unsigned want);
    if (got != want)
      fail($sformatf("%s is %0d, expected %0d", name, got, want));
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_check.errors + u_rules.errors + u_bs_hold.errors + u_rout_hold.errors;
    u_rules.report();
    $display("FIGURE cycles %0d", cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish(0);
  endtask

  initial
    forever begin
      @(posedge clk);
      if (cycle > watchdog) begin
        fail($sformatf("watchdog after %0d cycles", cycle));
        finish_run();
      end
    end

  // port monitor

  int      since_release = 0;
  int      frame_line = 0;
  bit      line_open = 0;
  longint  line_first[1080];
  longint  line_last[1080];
  realtime line_first_time[1080];
  longint  video_beats = 0;
  int      frames_started = 0;
  longint  frame_start_cycle = 0;
  longint  frame_start_rin_words = 0;
  longint  rin_words = 0;
  bit      ready_watch = 0;
  longint  bist_watch_from = 0;
  longint  first_ready = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1;
      since_release <= 0;
      frame_line = 0;
      line_open = 0;
      if (armed && (vid_tready || rin_tready || bs_tvalid || rout_tvalid))
        fail($sformatf("core reset asserted: vid_tready %0d rin_tready %0d bs_tvalid %0d rout_tvalid %0d",
                       vid_tready, rin_tready, bs_tvalid, rout_tvalid));
    end else begin
      if (since_release < CLEAR_CYCLES) begin
        since_release <= since_release + 1;
        if (armed && (vid_tready || rin_tready || bs_tvalid || rout_tvalid))
          fail($sformatf("%0d cycles after the core reset: vid_tready %0d rin_tready %0d bs_tvalid %0d rout_tvalid %0d",
                         since_release, vid_tready, rin_tready, bs_tvalid, rout_tvalid));
      end

      if (rin_tvalid && rin_tready)
        rin_words++;
      if (vid_tvalid && vid_tready) begin
        video_beats++;
        if (vid_tuser) begin
          frame_line = 0;
          line_open = 0;
          frames_started++;
          frame_start_cycle = cycle;
          frame_start_rin_words = rin_words;
        end
        if (!line_open && frame_line < 1080) begin
          line_first[frame_line] = cycle;
          line_first_time[frame_line] = $realtime;
        end
        line_open = 1;
        if (vid_tlast) begin
          if (frame_line < 1080)
            line_last[frame_line] = cycle;
          frame_line++;
          line_open = 0;
        end
      end

      if (ready_watch && !vid_tready)
        fail("vid_tready low while the block is idle");
      if (bist_watch_from > 0 && cycle > bist_watch_from && first_ready == 0
          && (vid_tready || rin_tready))
        first_ready = cycle;
    end
  end

  // video source

  bit video_busy = 0;
  longint video_next = 0;
  bit video_stop = 0;
  bit video_kill = 0;

  // Inputs change on the falling edge and ready is read a quarter period
  // later, so that neither depends on the order in which processes resume
  // at the rising edge. Called on a falling edge, returns on the falling
  // edge after the transfer.
  task automatic video_offer(input logic [15:0] data, input bit last, input bit user,
                             output bit dropped);
    logic ready;
    vid_tdata = data;
    vid_tlast = last;
    vid_tuser = user;
    vid_tvalid = 1'b1;
    do begin
      #(period_ns / 4.0);
      ready = vid_tready;
      @(negedge clk);
      dropped = video_kill;
    end while (!ready && !dropped);
    vid_tvalid = 1'b0;
  endtask

  // Lines start every period2 / 2 cycles (3555 gives 1777 and 1778
  // alternately), their beats back to back; period2 = 0 sends back to back.
  task automatic send_video(input case_t c, input int frames, input int period2,
                            input int gap_percent);
    longint start;
    int beats;
    int n;
    bit dropped;
    video_busy = 1;
    video_stop = 0;
    video_kill = 0;
    beats = c.width * 3 / 4;
    n = 0;
    @(negedge clk);
    start = cycle;
    for (int f = 0; f < frames; f++)
      for (int y = 0; y < c.lines; y++) begin
        if (period2 > 0)
          while (cycle < start + longint'(n) * period2 / 2 && !video_kill && !video_stop)
            @(negedge clk);
        n++;
        for (int j = 0; j < beats; j++) begin
          while (gap_percent > 0 && $urandom_range(99) < gap_percent && !video_kill)
            @(negedge clk);
          if (video_stop || video_kill) begin
            video_busy = 0;
            return;
          end
          video_offer(beat(c, c.first_frame + f, y, j), j == beats - 1, y == 0 && j == 0,
                      dropped);
          if (dropped) begin
            video_busy = 0;
            return;
          end
        end
      end
    video_next = start + longint'(n) * period2 / 2;
    video_busy = 0;
  endtask

  // frame buffer: zero references for frame 0, then rout looped back

  bit refs_busy = 0;
  bit refs_stop = 0;
  bit refs_kill = 0;
  int refs_slow_frame = -1;
  int refs_slow_percent = 0;
  int refs_cut_words = 0;

  // In the slow frame the last word of packet refs_late_packet waits until 8
  // cycles after the video has closed that precinct, and that of
  // refs_lost_packet until the precinct's bitstream packet has begun. In
  // frame refs_close_frame the last word of packet refs_close_packet waits
  // until the video is 3 beats short of closing that precinct.
  int refs_late_packet = -1;
  int refs_lost_packet = -1;
  int refs_close_frame = -1;
  int refs_close_packet = -1;

  task automatic rin_offer(input word_t w, output bit dropped);
    logic ready;
    rin_tdata = w.data;
    rin_tlast = w.last;
    rin_tuser = w.user;
    rin_tvalid = 1'b1;
    do begin
      #(period_ns / 4.0);
      ready = rin_tready;
      @(negedge clk);
      dropped = refs_kill;
    end while (!ready && !dropped);
    rin_tvalid = 1'b0;
  endtask

  // A frame that the next frame start cuts gets the packets of its coded
  // precincts only. Across a change of size the frame buffer goes on looping
  // back, after refs_stale_words words of the old size without rin_tuser.
  // With refs_frame_sync the references of frame n wait for its start,
  // because the block cannot tell that a frame is cut and would take them as
  // a restart of the current frame.
  int refs_stale_words = 0;
  bit refs_frame_sync = 0;
  int refs_frames_base = 0;
  int refs_late_record = -1;

  function automatic int zero_packets(case_t c);
    if (c.frames > 1 && c.lines < c.height)
      return u_check.frame_records(c.first_frame);
    return c.height / 2;
  endfunction

  task automatic hold_last_word(input int f, input int k);
    int r;
    int beats;
    int closing;
    if (!(f == refs_close_frame && k == refs_close_packet)
        && !(f == refs_slow_frame && (k == refs_late_packet || k == refs_lost_packet)))
      return;
    r = u_check.record_of(f, k, 0);
    if (r < 0)
      return;
    beats = u_check.records[r].width * 3 / 4;
    closing = (2 * k + 2) * beats + (u_check.records[r].last ? 0 : 4);
    if (f == refs_close_frame && k == refs_close_packet)
      while ((u_check.video_frame < f || (u_check.video_frame == f && u_check.video_line * beats
                                          + u_check.video_beat < closing - 3)) && !refs_kill)
        @(negedge clk);
    if (f != refs_slow_frame)
      return;
    if (k == refs_late_packet)
      while ((u_check.lines_ready[r] == 0 || cycle < u_check.lines_ready[r] + 8) && !refs_kill)
        @(negedge clk);
    if (k == refs_lost_packet)
      while (!(u_check.bs_next > r || (u_check.bs_next == r && u_check.bs_open)) && !refs_kill)
        @(negedge clk);
  endtask

  task automatic send_refs(input case_t c, input int frames);
    int words;
    int packets;
    int n;
    word_t w;
    bit dropped;
    refs_busy = 1;
    refs_stop = 0;
    refs_kill = 0;
    @(negedge clk);

    // a packet abandoned by the next rin_tuser
    for (int i = 0; i < refs_cut_words; i++) begin
      w.data = '0;
      w.user = i == 0;
      w.last = 0;
      rin_offer(w, dropped);
      if (dropped) begin
        refs_busy = 0;
        return;
      end
    end

    for (int f = 0; f < frames; f++) begin
      n = c.first_frame + f;
      while (refs_frame_sync && n > 0 && frames_started - refs_frames_base <= n && !refs_stop
             && !refs_kill)
        @(negedge clk);
      for (int i = 0; f == 0 && n > 0 && i < refs_stale_words; i++) begin
        while (u_check.loop.size() <= i && !refs_stop && !refs_kill)
          @(negedge clk);
        if (refs_stop || refs_kill) begin
          refs_busy = 0;
          return;
        end
        w = u_check.loop[i];
        w.user = 0;
        w.last = 0;
        rin_offer(w, dropped);
        if (dropped) begin
          refs_busy = 0;
          return;
        end
      end

      packets = n == 0 ? zero_packets(c) : u_check.frame_records(n - 1);
      words = n == 0 ? reference_words(c.width) : u_check.records[u_check.first_of(n - 1)].ref_words;
      for (int k = 0; k < packets; k++)
        for (int i = 0; i < words; i++) begin
          while (i == 0 && n > 0 && u_check.first_of(n) + k == refs_late_record && !refs_kill
                 && (u_check.bs_next < refs_late_record
                     || (u_check.bs_next == refs_late_record && !u_check.bs_open)))
            @(negedge clk);
          w.data = '0;
          if (n > 0) begin
            while (u_check.loop.size() == 0 && !refs_stop && !refs_kill)
              @(negedge clk);
            if (u_check.loop.size() > 0)
              w = u_check.loop.pop_front();
          end
          while (f == refs_slow_frame && $urandom_range(99) < refs_slow_percent && !refs_kill)
            @(negedge clk);
          if (i == words - 1)
            hold_last_word(f, k);
          if (refs_stop || refs_kill) begin
            refs_busy = 0;
            return;
          end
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

  // sinks

  int bs_hold_percent = 0;
  int rout_hold_percent = 0;

  initial
    forever begin
      @(negedge clk);
      bs_tready = bs_hold_percent == 0 || $urandom_range(99) >= bs_hold_percent;
      if (bs_hold_percent > 0)
        repeat ($urandom_range(7)) @(negedge clk);
    end

  initial
    forever begin
      @(negedge clk);
      rout_tready = rout_hold_percent == 0 || $urandom_range(99) >= rout_hold_percent;
      if (rout_hold_percent > 0)
        repeat ($urandom_range(7)) @(negedge clk);
    end

  // resets

  int cfg_sent = 0;

  task automatic stop_streams();
    video_kill = 1;
    refs_kill = 1;
    u_check.flush();
    cfg_sent = 0;
  endtask

  task automatic wait_streams();
    while (video_busy || refs_busy)
      @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    stop_streams();
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int edges);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset(input int edges);
    tap_trst_n = 1'b0;
    repeat (edges) @(posedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
  endtask

  task automatic reset_all();
    stop_streams();
    fork
      begin
        @(negedge clk);
        core_reset(4);
      end
      ring_reset(4);
      tap_reset(4);
    join
    wait_streams();
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
  endtask

  // configuration and status

  logic [111:0] ring_word;

  function automatic logic [111:0] with_budget(logic [111:0] word, int budget);
    word[33:18] = 16'(budget);
    return word;
  endfunction

  task automatic configure(input case_t c);
    ring_word = ring_config(c, 1);
    u_ring.write(ring_word);
    cfg_sent++;
    u_ring.idle(8);
  endtask

  // the update of a read sends ring_word again
  task automatic read_status(output status_t st);
    logic [111:0] raw;
    u_ring.write_read(ring_word, raw);
    st = status_fields(raw);
    expect_field("status cfg_count", st.cfg_count, cfg_sent % 256);
    expect_field("status reserved bits", st.reserved, 0);
    cfg_sent++;
  endtask

  task automatic show_status();
    logic [111:0] raw;
    status_t st;
    u_ring.write_read(ring_word, raw);
    st = status_fields(raw);
    $display("status: frames %0d precincts %0d overruns %0d budget_errors %0d ref_missing %0d",
             st.frames, st.precincts, st.overruns, st.budget_errors, st.ref_missing);
    $display("status: cfg_count %0d cfg_budget %0d line_errors %0d",
             st.cfg_count, st.cfg_budget, st.line_errors);
    $display("ports: %0d video beats, %0d reference words taken, video line %0d",
             video_beats, rin_words, frame_line);
  endtask

  task automatic check_counts(input status_t st, input int frames, input int precincts,
                              input int last_record, input int line_errors = 0);
    record_t rec;
    rec = u_check.records[last_record];
    expect_field("status frames", st.frames, frames);
    expect_field("status precincts", st.precincts, precincts);
    expect_field("status last_setting", st.last_setting, rec.setting);
    expect_field("status last_diff", st.last_diff, rec.diff);
    expect_field("status line_errors", st.line_errors, line_errors);
    expect_field("status upd_lost", st.upd_lost, 0);
  endtask

  // Missing references as the port events decide them, and those of the
  // free precincts that took the forced alternative. A free precinct whose
  // alternatives are the same bytes may count or not.
  task automatic expect_ref_missing(input status_t st);
    int low;
    low = u_check.missing_decided + u_check.missing_free;
    $display("references: %0d missing as decided, %0d free of which %0d forced and %0d alike",
             u_check.missing_decided, u_check.free_total, u_check.missing_free,
             u_check.free_alike);
    if (st.ref_missing < low || st.ref_missing > low + u_check.free_alike)
      fail($sformatf("status ref_missing is %0d, expected %0d to %0d", st.ref_missing, low,
                     low + u_check.free_alike));
  endtask

  // coding

  task automatic wait_complete(input int timeout);
    longint limit;
    limit = cycle + longint'(timeout);
    while (!u_check.complete() && cycle < limit)
      @(posedge clk);
    if (!u_check.complete()) begin
      show_status();
      fail($sformatf("case %s: %0d of %0d bitstream and %0d reference packets after %0d cycles",
                     u_check.active.name, u_check.bs_next - u_check.first,
                     u_check.stop - u_check.first, u_check.rout_next - u_check.first, timeout));
    end
  endtask

  // Twice the line period in cycles. Narrow frames get longer lines than
  // their width needs, because the decision time and the header overhead of
  // a precinct do not shrink with the width.
  function automatic int line_period2(case_t c);
    case (c.width)
      1920: return 3555;
      1280: return 5000;
      256: return 1920;
      default: return 1280;
    endcase
  endfunction

  function automatic int coded_precincts(case_t c);
    return c.lines >= c.height ? c.height / 2 : (c.lines - 1) / 2;
  endfunction

  task automatic code_frames(input case_t c, input int frames, input int period2,
                             input int gap_percent, input int forced_frame, input int timeout);
    u_check.expect_range(0, frames * coded_precincts(c), forced_frame);
    fork
      send_video(c, frames, period2, gap_percent);
      send_refs(c, frames);
    join_none
    wait_complete(timeout);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // figures from port events

  function automatic longint last_coefficient(case_t c, int p);
    int line;
    line = 2 * p + 2;
    if (line >= c.height)
      return line_last[(c.height < c.lines ? c.height : c.lines) - 1] + c.width * 3 / 2;
    return line_first[line] + c.width * 3 / 2;
  endfunction

  task automatic print_latency(input case_t c, input int precincts);
    longint decision;
    longint writeback;
    longint t;
    longint end_cycle;
    realtime start_ns;
    decision = 0;
    writeback = 0;
    end_cycle = 0;
    for (int p = 0; p < precincts; p++) begin
      t = last_coefficient(c, p);
      end_cycle = u_check.bs_last[p] > u_check.rout_last[p] ? u_check.bs_last[p]
                                                            : u_check.rout_last[p];
      if (u_check.bs_first[p] - t > decision)
        decision = u_check.bs_first[p] - t;
      if (end_cycle - t > writeback)
        writeback = end_cycle - t;
    end
    start_ns = line_first_time[2] + c.width * 3 / 2 * period_ns;
    $display("FIGURE decision_cycles %0d", decision);
    $display("FIGURE writeback_cycles %0d", writeback);
    $display("FIGURE power_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE power_end_ns %0d",
             $rtoi(line_first_time[2] + (end_cycle - line_first[2] + 1) * period_ns));
  endtask

  `include "xse_tb_seed3.sv"

  // runs

  task automatic run_workload();
    case_t c;
    status_t st;
    c = case_by_name("full");
    watchdog = 120000;
    reset_all();
    configure(c);
    u_check.load(c);
    code_frames(c, 1, 3555, 0, NEVER, 100000);
    print_latency(c, 12);
    read_status(st);
    check_counts(st, 1, 12, 11);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
  endtask

  task automatic run_throughput();
    case_t c;
    longint worst;
    c = case_by_name("full");
    watchdog = 100000;
    reset_all();
    configure(c);
    u_check.load(c);
    code_frames(c, 1, 0, 0, NEVER, 80000);
    worst = 0;
    for (int p = 0; p + 1 < 12; p++)
      if (u_check.bs_first[p + 1] - u_check.bs_first[p] > worst)
        worst = u_check.bs_first[p + 1] - u_check.bs_first[p];
    $display("FIGURE precinct_cycles %0d", worst);
    sink_overrun("small", 9, 4000);
    cuts_throughput();
  endtask

  task automatic run_partial();
    case_t c;
    status_t st;
    c = case_by_name("partial");
    watchdog = 140000;
    reset_all();
    configure(c);
    u_check.load(c);
    refs_cut_words = 100;
    code_frames(c, 2, line_period2(c), 0, NEVER, 130000);
    read_status(st);
    check_counts(st, 2, 24, 23);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
  endtask

  task automatic run_idle();
    case_t c;
    status_t st;
    bit dropped;
    c = case_by_name("tiny");
    watchdog = 40000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 2, NEVER);
    u_check.quiet = 1;
    fork
      send_refs(c, 1);
    join_none
    ready_watch = 1;
    wait_cycles(6000);
    ready_watch = 0;
    u_check.quiet = 0;

    // vid_tlast on the tenth beat of line 0 ends that frame before any
    // precinct, and the line is counted as an error
    @(negedge clk);
    for (int j = 0; j < 10; j++)
      video_offer(beat(c, 0, 0, j), j == 9, j == 0, dropped);
    wait_cycles(200);
    read_status(st);
    expect_field("status line_errors", st.line_errors, 1);
    expect_field("status frames", st.frames, 1);
    expect_field("status precincts", st.precincts, 0);

    fork
      send_video(c, 1, line_period2(c), 0);
    join_none
    wait_complete(20000);
    read_status(st);
    check_counts(st, 2, 2, 1, 1);
    paused_lines();
  endtask

  task automatic run_stalls();
    case_t c;
    status_t st;
    c = case_by_name("small");
    watchdog = 100000;
    reset_all();
    configure(c);
    u_check.load(c);
    bs_hold_percent = 30;
    rout_hold_percent = 30;
    refs_slow_frame = c.frames - 1;
    refs_slow_percent = 90;
    refs_late_packet = 1;
    refs_lost_packet = 3;
    refs_close_frame = 1;
    refs_close_packet = 3;
    u_check.exact = 1;
    code_frames(c, c.frames, line_period2(c), 10, NEVER, 80000);
    bs_hold_percent = 0;
    rout_hold_percent = 0;
    read_status(st);
    expect_field("status frames", st.frames, c.frames);
    expect_field("status precincts", st.precincts, 12);
    expect_ref_missing(st);
  endtask

  // a test reset ends, then a capture in the first cycle after it and a
  // pattern shifted through the register
  task automatic tdr_after_reset(input logic [23:0] want);
    logic [23:0] status;
    logic [23:0] back;
    @(negedge tap_tck);
    u_tdr.capture();
    u_tdr.shift(24'h5AC3E1, status);
    u_tdr.shift(24'h0, back);
    u_tdr.finish();
    if (status != want)
      fail($sformatf("first capture after the test reset: %06x, expected %06x", status, want));
    if (back != 24'h5AC3E1)
      fail($sformatf("pattern through the data register after its reset: %06x", back));
  endtask

  task automatic wait_packet_open(input int record);
    while (!(u_check.bs_next >= record && u_check.bs_open) && u_check.bs_next <= record)
      @(posedge clk);
  endtask

  task automatic run_resets();
    case_t c;
    status_t st;
    logic [23:0] out;
    longint released;
    c = case_by_name("tiny");
    watchdog = 160000;
    reset_all();
    configure(c);
    u_check.load(c);

    // core reset in mid-frame, the configuration sent while it is asserted
    u_check.expect_range(0, 4, NEVER);
    fork
      send_video(c, 2, line_period2(c), 0);
      send_refs(c, 2);
    join_none
    wait_packet_open(2);
    @(negedge clk);
    rst_n = 1'b0;
    stop_streams();
    wait_streams();
    u_ring.write(ring_word);
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    cfg_sent = 1;

    // the first beat is offered from the release on and must be taken
    // when the clear ends
    u_check.expect_range(0, 4, NEVER);
    fork
      send_video(c, 2, line_period2(c), 0);
      send_refs(c, 2);
    join_none
    while (frame_line == 0 && !line_open)
      @(posedge clk);
    $display("first beat taken %0d cycles after the core reset", line_first[0] - released);

    // ring reset in the middle of a shift, an update on the second edge after
    // the release and a shift on the third. The update must find the ring
    // still in reset, because taken there it would be lost to the transfer
    // that is still settling, and show as upd_lost.
    u_ring.shift_bits(ring_word, 50);
    ring_reset(5);
    u_ring.update();
    read_status(st);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);
    expect_field("status upd_lost", st.upd_lost, 0);
    read_status(st);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);

    // test reset in the middle of an access
    u_tdr.capture();
    u_tdr.shift(24'h0, out, 10);
    #20.0;
    tap_trst_n = 1'b0;
    u_tdr.finish();
    tap_reset(4);
    tdr_after_reset(24'h0);

    wait_complete(30000);
    read_status(st);
    check_counts(st, 2, 4, 3);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);
    wait_streams();

    // minimum lengths, each alone
    u_check.expect_range(0, 2, NEVER);
    fork
      send_video(c, 1, line_period2(c), 0);
      send_refs(c, 1);
    join_none
    wait_packet_open(0);
    @(negedge clk);
    core_reset(3);
    wait_streams();
    configure(c);
    code_frames(c, 1, line_period2(c), 0, NEVER, 20000);
    read_status(st);
    check_counts(st, 1, 2, 1);
    wait_streams();

    @(negedge ring_clk);
    ring_reset(3);
    u_ring.idle(1);
    read_status(st);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);
    read_status(st);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);

    @(negedge tap_tck);
    tap_reset(3);
    tdr_after_reset(24'h0);

    // all three together in mid-frame
    u_check.expect_range(0, 2, NEVER);
    fork
      send_video(c, 1, line_period2(c), 0);
      send_refs(c, 1);
    join_none
    wait_packet_open(0);
    @(negedge clk);
    fork
      core_reset(3);
      ring_reset(3);
      tap_reset(3);
    join
    wait_streams();
    u_ring.idle(1);
    configure(c);
    code_frames(c, 1, line_period2(c), 0, NEVER, 20000);
    tdr_after_reset(24'h0);
    read_status(st);
    check_counts(st, 1, 2, 1);
    cuts_resets();
  endtask

  // Each configuration transfer gets a reset at a growing offset after its
  // update edge, and the status shows whether the set arrived whole.
  task automatic run_xfer_resets();
    case_t c;
    logic [111:0] base;
    logic [111:0] raw;
    status_t st;
    int count;
    int budget;
    bit delivered;
    bit seen;
    real offset;
    logic [23:0] tdr;
    logic [23:0] unused;
    c = case_by_name("tiny");
    watchdog = 120000;
    reset_all();
    base = ring_config(c, 0);

    // ring reset: not before the request, whole in between, delivered after
    u_ring.write_read(with_budget(base, 2000), raw);
    st = status_fields(raw);
    count = (st.cfg_count + 1) % 256;
    budget = 2000;
    ring_rst_n = 1'b0;
    u_ring.load(with_budget(base, 1999));
    u_ring.update();
    u_ring.release_update();
    ring_reset(3);
    u_ring.idle(1);
    u_ring.load(with_budget(base, 2001));
    u_ring.update();
    u_ring.exchange(with_budget(base, 1000), raw);
    st = status_fields(raw);
    if (st.cfg_count != count || st.cfg_budget != budget)
      fail($sformatf("update under ring reset: cfg_count %0d budget %0d, expected %0d and %0d",
                     st.cfg_count, st.cfg_budget, count, budget));
    count = (st.cfg_count + 1) % 256;
    budget = 2001;
    seen = 0;
    // 4 ns steps over the first ring cycle, where the request is caught
    for (int k = 0; k <= 18; k++) begin
      offset = k <= 10 ? 1.0 + 4.0 * k : 61.0 + 40.0 * (k - 11);
      u_ring.update();
      fork
        u_ring.release_update();
        begin
          #(offset);
          ring_reset(3);
        end
      join
      u_ring.idle(1);
      u_ring.load(with_budget(base, 2100 + k));
      u_ring.update();
      u_ring.exchange(with_budget(base, 1001 + k), raw);
      st = status_fields(raw);
      delivered = st.cfg_count == (count + 1) % 256;
      if (delivered && st.cfg_budget != 1000 + k)
        fail($sformatf("ring reset %0.1f ns after the update: cfg_budget %0d, expected %0d",
                       offset, st.cfg_budget, 1000 + k));
      if (!delivered && (st.cfg_count != count || st.cfg_budget != budget))
        fail($sformatf("ring reset %0.1f ns after the update: cfg_count %0d budget %0d",
                       offset, st.cfg_count, st.cfg_budget));
      if (seen && !delivered)
        fail($sformatf("ring reset %0.1f ns after the update: lost after a shorter offset delivered",
                       offset));
      if (offset > 300.0 && !delivered)
        fail($sformatf("ring reset %0.1f ns after the update: the set was lost", offset));
      $display("ring reset %6.1f ns after the update: %s", offset,
               delivered ? "delivered" : "not delivered");
      seen |= delivered;
      count = (st.cfg_count + 1) % 256;
      budget = 2100 + k;
    end
    u_ring.update();
    u_ring.release_update();

    // core reset: the set arrives after it while the request is high
    wait_cycles(50);
    @(negedge clk);
    core_reset(3);
    seen = 0;
    u_ring.load(with_budget(base, 3000));
    for (int k = 0; k <= 51; k++) begin
      offset = 1.0 + k * period_ns;
      u_ring.update();
      fork
        begin
          #(offset);
          core_reset(3);
        end
        u_ring.exchange(with_budget(base, 3001 + k), raw);
      join
      if (k == 0)
        continue;
      st = status_fields(raw);
      offset = 1.0 + (k - 1) * period_ns;
      delivered = st.cfg_count == 1 && st.cfg_budget == 3000 + k - 1;
      if (!delivered && !(st.cfg_count == 0 && (st.cfg_budget == 0 || st.cfg_budget == 4096)))
        fail($sformatf("core reset %0.1f ns after the update: cfg_count %0d budget %0d", offset,
                       st.cfg_count, st.cfg_budget));
      if (delivered && seen)
        fail($sformatf("core reset %0.1f ns after the update: delivered after a shorter offset was not",
                       offset));
      if (!delivered && offset < 2.0 * period_ns)
        fail($sformatf("core reset %0.1f ns after the update, before any acknowledge: set lost",
                       offset));
      if (delivered && offset > 400.0)
        fail($sformatf("core reset %0.1f ns after the update: status survived the reset", offset));
      $display("core reset %6.1f ns after the update: %s", offset,
               delivered ? "delivered after the reset" : "cleared by the reset");
      seen |= !delivered;
    end
    u_ring.update();
    u_ring.release_update();

    // test reset against the run bit, a started run ended by a core reset
    wait_cycles(300);
    seen = 0;
    for (int k = -1; k <= 9; k++) begin
      offset = 1.0 + 50.0 * k;
      u_tdr.write_run(0);
      repeat (10) @(negedge tap_tck);
      u_tdr.read(tdr);
      if (tdr[19] || tdr[0])
        fail($sformatf("run = 0 not delivered after a test reset: status %06x", tdr));
      u_tdr.shift(24'h1, unused);
      u_tdr.finish();
      if (k < 0) begin
        @(negedge tap_tck);
        tap_trst_n = 1'b0;
        u_tdr.update();
        u_tdr.finish();
        tap_reset(3);
      end else begin
        u_tdr.update();
        fork
          u_tdr.finish();
          begin
            #(offset);
            tap_reset(3);
          end
        join
      end
      repeat (20) @(negedge tap_tck);
      u_tdr.read(tdr);
      delivered = tdr[19];
      if (delivered != (tdr[0] || tdr[1]))
        fail($sformatf("test reset %0.1f ns after the update: status %06x", offset, tdr));
      if (k < 0 && delivered)
        fail("run = 1 delivered from an update under test reset");
      if (seen && !delivered)
        fail($sformatf("test reset %0.1f ns after the update: lost after a shorter offset delivered",
                       offset));
      if (offset > 400.0 && !delivered)
        fail($sformatf("test reset %0.1f ns after the update: run = 1 lost", offset));
      $display("test reset %6.1f ns after the update: %s", offset,
               delivered ? "delivered" : "not delivered");
      if (k >= 0)
        seen |= delivered;
      if (delivered) begin
        @(negedge clk);
        core_reset(3);
        repeat (30) @(negedge tap_tck);
        u_tdr.read(tdr);
        if (tdr[0] || tdr[1])
          fail($sformatf("BIST ended by a core reset shows status %06x", tdr));
      end
    end
    cuts_xfer_resets();
  endtask

  task automatic run_ring();
    case_t c;
    case_t e;
    status_t st;
    c = case_by_name("refresh");
    e = case_by_name("tinyerr");
    watchdog = 80000;
    reset_all();
    configure(c);
    u_check.load(c);

    // two updates during the last frame: that frame keeps its set, the
    // later update is applied at the next frame start
    u_check.expect_range(0, 12, NEVER);
    fork
      send_video(c, c.frames, line_period2(c), 0);
      send_refs(c, c.frames);
    join_none
    while (frame_line < 1 || u_check.bs_next < 8)
      @(posedge clk);
    u_ring.write(with_budget(ring_config(e, 1), 999));
    cfg_sent++;
    configure(e);
    wait_complete(60000);
    read_status(st);
    check_counts(st, 3, 12, 11);
    expect_field("status budget_errors", st.budget_errors, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    expect_field("status cfg_budget", st.cfg_budget, e.budget);

    // tinyerr: below the minimum budget, so setting 15 and a budget error
    wait_streams();
    u_check.load(e);
    code_frames(e, 1, line_period2(e), 0, NEVER, 20000);
    read_status(st);
    check_counts(st, 4, 14, 1);
    expect_field("status cfg_budget", st.cfg_budget, e.budget);
    expect_field("status budget_errors", st.budget_errors, 2);

    // an update one edge after another is dropped
    u_ring.load(ring_word);
    u_ring.update(2);
    u_ring.release_update();
    cfg_sent++;
    u_ring.idle(8);
    read_status(st);
    expect_field("status upd_lost after a dropped update", st.upd_lost, 1);
    expect_field("status cfg_budget", st.cfg_budget, e.budget);
    read_status(st);
    expect_field("status upd_lost on the next update", st.upd_lost, 0);

    reference_sink_hold("small", 0, 8000);
    code_case("coarse");
    code_case("bars");
    late_reference("small", 5);
    refhold_ring();
    late_first_packet();
  endtask

  task automatic run_mbist();
    case_t c;
    logic [23:0] unused;
    logic [23:0] tdr;
    longint last_busy;
    longint abort_at;
    bit tap_done;
    int polls;
    c = case_by_name("small");
    watchdog = 250000;
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 12, NEVER);
    fork
      send_video(c, c.frames, line_period2(c), 0);
      send_refs(c, c.frames);
    join_none

    // run = 1 waits in the register, so the update lands inside a packet
    u_tdr.shift(24'h1, unused);
    u_tdr.finish();
    while (!(u_check.bs_next >= 5 && u_check.bs_open) && u_check.bs_next < 6)
      @(posedge clk);
    u_tdr.update();
    abort_at = cycle + 64;
    u_check.start_abort(abort_at);
    bist_watch_from = abort_at;
    first_ready = 0;
    video_stop = 1;
    refs_stop = 1;
    u_tdr.finish();

    // poll, with a test reset while the march runs
    last_busy = 0;
    tap_done = 0;
    tdr = '0;
    for (polls = 0; polls < 400; polls++) begin
      u_tdr.read(tdr);
      if (tdr[23:20] != 0 || tdr[2] || tdr[18:3] != 0)
        fail($sformatf("BIST status %06x while running", tdr));
      if (tdr[0])
        last_busy = cycle - longint'(($realtime - u_tdr.capture_time) / period_ns);
      if (tdr[0] && !tap_done) begin
        tap_reset(3);
        @(negedge tap_tck);
        u_tdr.read(tdr);
        if (tdr[23:20] != 0 || tdr[2] || tdr[18:3] != 0)
          fail($sformatf("BIST status %06x in the first capture after a test reset", tdr));
        tap_done = 1;
      end
      if (!tdr[0] && tdr[1])
        break;
    end
    bist_watch_from = 0;
    $display("BIST status %06x after %0d polls", tdr, polls);
    if (!tap_done)
      fail("BIST never seen busy");
    expect_field("BIST busy", tdr[0], 0);
    expect_field("BIST done", tdr[1], 1);
    expect_field("BIST fail", tdr[2], 0);
    expect_field("BIST fail_map", tdr[18:3], 0);
    expect_field("BIST run", tdr[19], 1);
    if (first_ready != 0 && first_ready < last_busy - 100)
      fail($sformatf("vid_tready or rin_tready high in cycle %0d, BIST started by %0d and busy until %0d",
                     first_ready, abort_at, last_busy));
    if (u_check.bs_open || u_check.rout_open)
      fail("a packet cut by the abort was never closed");
    $display("%0d packets cut by the abort, %0d precincts coded before it",
             u_check.cut_packets, u_check.bs_next);

    // the stalled beats are discarded, then both streams restart
    wait_cycles(400);
    if (video_busy || refs_busy)
      fail("a beat offered before the abort was never taken");
    video_kill = 1;
    refs_kill = 1;
    wait_streams();
    code_frames(c, 2, line_period2(c), 0, NEVER, 30000);
    reach_mbist();
    cuts_mbist();
  endtask

  // two frames at 1920 with RB4 in use and a budget 6 bits above the cost of
  // setting 0 in frame 0 precinct 2
  task automatic run_wide();
    case_t c;
    status_t st;
    c = case_by_name("wide");
    watchdog = 60000;
    reset_all();
    configure(c);
    u_check.load(c);
    code_frames(c, 2, line_period2(c), 0, NEVER, 50000);
    read_status(st);
    check_counts(st, 2, 8, 7);
    expect_field("status cfg_budget", st.cfg_budget, c.budget);
    expect_field("status overruns", st.overruns, 0);
    expect_field("status ref_missing", st.ref_missing, 0);
    expect_field("status budget_errors", st.budget_errors, 0);
    reach_wide();
    cuts_wide();
    refmatch_wide();
  endtask

  longint stale_from;
  longint stale_before;

  // Two frames of 1920 x 1080 and two of 1280 x 720, each cut after 8 lines
  // by the next frame start, with the new size sent during frame 1. Frame 2
  // gets references of the old length, so it shows in ref_missing unless the
  // change of size forces it intra. The last precinct of frame 1 starts after
  // the change of size has dropped its reference.
  task automatic run_resize();
    case_t a;
    case_t b;
    status_t st;
    int frames_before;
    longint new_size_cycle;
    a = case_by_name("resize");
    b = a;
    b.width = 1280;
    b.height = 720;
    b.budget = 1500;
    b.first_frame = 2;
    watchdog = 120000;
    reset_all();
    frames_before = frames_started;
    configure(a);
    u_check.load(a);
    u_check.expect_range(0, 15, NEVER);
    u_check.exact = 1;
    refs_stale_words = 400;
    refs_frame_sync = 1;
    refs_frames_base = frames_before;
    fork
      begin
        send_video(a, 2, line_period2(a), 0);
        while (cycle < video_next)
          @(negedge clk);
        send_video(b, 2, line_period2(b), 0);
      end
      begin
        send_refs(a, 2);
        stale_from = rin_words;
        send_refs(b, 2);
      end
    join_none

    while (frames_started < frames_before + 2)
      @(posedge clk);
    configure(b);
    while (frames_started < frames_before + 3)
      @(posedge clk);
    new_size_cycle = frame_start_cycle;
    stale_before = frame_start_rin_words - stale_from;
    $display("frame 2 starts in cycle %0d, %0d of %0d old words taken before", new_size_cycle,
             stale_before, refs_stale_words);
    if (stale_before >= refs_stale_words)
      fail("every old word was taken before the new size applied");
    wait_complete(100000);
    refs_stale_words = 0;
    refs_frame_sync = 0;
    read_status(st);
    check_counts(st, 4, 15, 14);
    expect_field("status cfg_budget", st.cfg_budget, b.budget);
    expect_field("status overruns", st.overruns, 0);
    expect_ref_missing(st);
    expect_field("status budget_errors", st.budget_errors, 0);
    frame_without_references();
    refhold_resize();
    refill_held_coder(540, 2500);
  endtask

  // The frame buffer sends frame 0's references and none for frame 1. With
  // one precinct a buffer half, each half still holds the reference that
  // frame 0 used, which must not stand in for the missing one.
  task automatic frame_without_references();
    case_t c;
    status_t st;
    c = case_by_name("tiny");
    reset_all();
    configure(c);
    u_check.load(c);
    u_check.expect_range(0, 2 * coded_precincts(c), NEVER);
    fork
      send_video(c, 2, line_period2(c), 0);
      send_refs(c, 1);
    join_none
    wait_complete(30000);
    read_status(st);
    expect_field("status frames", st.frames, 2);
    expect_field("status precincts", st.precincts, 2 * coded_precincts(c));
    expect_ref_missing(st);
    expect_field("status ref_missing", st.ref_missing, coded_precincts(c));
  endtask

  `include "xse_tb_reach.sv"
  `include "xse_tb_cuts.sv"
  `include "xse_tb_corners.sv"
  `include "xse_tb_refhold.sv"
  `include "xse_tb_refill.sv"
  `include "xse_tb_wait.sv"
  `include "xse_tb_refmatch.sv"

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    case (test)
      "workload": run_workload();
      "throughput": run_throughput();
      "partial": run_partial();
      "idle": run_idle();
      "stalls": run_stalls();
      "resets": run_resets();
      "xfer_resets": run_xfer_resets();
      "mbist": run_mbist();
      "ring": run_ring();
      "wide": run_wide();
      "resize": run_resize();
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
