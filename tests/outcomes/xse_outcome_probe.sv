`timescale 1ns / 1ps

// runs beside the bench as a second top and sets every production start,
// read in the design, against the window and outcome that the checker gave
// its precinct from port events
module xse_outcome_probe;

  typedef struct {
    longint start;
    longint complete;
    bit     bad;
    bit     counted;
    int     index;
    longint half_fell;
    longint pass_end;
    longint clear_end;
  } start_t;

  wire clk = xse_tb.clk;

  start_t starts[$];
  longint complete_at[2];
  int     complete_index[2];
  longint half_fell[2];
  longint pass_end = 0;
  longint clear_end[2];
  logic [1:0] hm_free_seen = 0;
  bit     packet_end = 0;
  bit     terminator = 0;
  int     seen_next = 0;

  int precincts = 0;
  int in_windows = 0;
  int agree = 0;
  int free_count = 0;
  int counted = 0;
  int wrong = 0;
  int frame_forced = 0;
  longint after_earliest = 1 << 30;
  longint before_latest = 1 << 30;
  longint ref_slack = 1 << 30;
  longint ref_lag_min = 1 << 30;
  longint ref_lag_max = 0;
  longint half_lag = -(1 << 30);
  longint pass_margin = 1 << 30;
  longint clear_lag = -(1 << 30);

  always @(posedge clk) begin
    packet_end <= 0;
    if (!xse_tb.rst_n || xse_tb.dut.flush) begin
      starts.delete();
      complete_at = '{0, 0};
      complete_index = '{-1, -1};
    end else begin
      if (xse_tb.dut.u_rin.rbw_req && xse_tb.dut.u_rin.rbw_gnt && xse_tb.dut.u_rin.req_complete) begin
        complete_at[xse_tb.dut.u_rin.rbw_half] = xse_tb.cycle;
        complete_index[xse_tb.dut.u_rin.rbw_half] = int'(xse_tb.dut.u_rin.req_precinct);
      end
      for (int h = 0; h < 2; h++)
        if (xse_tb.dut.half_busy[h] && xse_tb.dut.u_ctrl.done_seen[h] && xse_tb.dut.u_ctrl.hm_free[h])
          half_fell[h] = xse_tb.cycle;
      for (int h = 0; h < 2; h++)
        if (xse_tb.dut.hm_free[h] && !hm_free_seen[h])
          clear_end[h] = xse_tb.cycle;
      hm_free_seen <= xse_tb.dut.hm_free;
      if (xse_tb.dut.u_vdwt.done)
        pass_end = xse_tb.cycle;
      if (xse_tb.dut.u_vdwt.start) begin
        automatic start_t s;
        automatic int h = int'(xse_tb.dut.u_vdwt.index[0]);
        s.start = xse_tb.cycle;
        s.index = int'(xse_tb.dut.u_vdwt.index);
        s.complete = complete_index[h] == s.index ? complete_at[h] : 0;
        s.bad = xse_tb.dut.u_vdwt.ref_bad;
        s.counted = xse_tb.dut.u_vdwt.ref_bad & ~xse_tb.dut.u_vdwt.ctx_force;
        s.half_fell = half_fell[h];
        s.pass_end = pass_end;
        s.clear_end = clear_end[h];
        starts.push_back(s);
      end
      if (xse_tb.bs_tvalid && xse_tb.bs_tready && xse_tb.bs_tlast) begin
        packet_end <= 1;
        terminator <= xse_tb.bs_tkeep == 0;
      end
    end
  end

  // the checker has taken the packet by the falling edge
  always @(negedge clk) begin
    if (packet_end && starts.size() > 0) begin
      automatic start_t s = starts.pop_front();
      automatic int r = xse_tb.u_check.bs_next - 1;
      if (!terminator && xse_tb.u_check.bs_next != seen_next && r >= 0)
        report(r, s);
    end
    seen_next = xse_tb.u_check.bs_next;
  end

  function automatic string outcome_name(int outcome);
    case (outcome)
      1: return "frame";
      2: return "complete";
      3: return "missing";
      4: return "free";
      default: return "none";
    endcase
  endfunction

  function automatic int same_half(int r);
    for (int q = r - 1; q >= xse_tb.u_check.first; q--)
      if (xse_tb.u_check.records[q].index % 2 == xse_tb.u_check.records[r].index % 2)
        return q;
    return -1;
  endfunction

  function automatic longint half_free(int r);
    int q = same_half(r);
    if (q < 0)
      return 0;
    return xse_tb.u_check.bs_last[q] > xse_tb.u_check.rout_last[q] ? xse_tb.u_check.bs_last[q]
                                                                    : xse_tb.u_check.rout_last[q];
  endfunction

  function automatic void report(int r, start_t s);
    int outcome = xse_tb.u_check.outcome[r];
    longint earliest = xse_tb.u_check.earliest[r];
    longint latest = xse_tb.u_check.latest[r];
    longint ref_end = xse_tb.u_check.ref_end[r];
    bit in_window;
    bit consistent;
    precincts++;
    if (s.index != xse_tb.u_check.records[r].index)
      $display("PROBE mismatch: start of precinct %0d taken for record %0d (precinct %0d)", s.index,
               r, xse_tb.u_check.records[r].index);
    in_window = s.start >= earliest && s.start <= latest;
    in_windows += in_window;
    if (s.start - earliest < after_earliest)
      after_earliest = s.start - earliest;
    if (latest - s.start < before_latest)
      before_latest = latest - s.start;
    // a packet of an earlier frame may have completed the half before
    if (ref_end != 0 && s.complete >= ref_end) begin
      if (s.complete - ref_end < ref_lag_min)
        ref_lag_min = s.complete - ref_end;
      if (s.complete - ref_end > ref_lag_max)
        ref_lag_max = s.complete - ref_end;
    end
    if (s.complete != 0 && !s.bad && s.start - s.complete < ref_slack)
      ref_slack = s.start - s.complete;
    consistent = outcome == 4 || (outcome != 3 && !s.counted) || (outcome == 3 && s.counted);
    agree += consistent && outcome != 4;
    frame_forced += outcome == 1;
    free_count += outcome == 4;
    counted += s.counted;
    wrong += !consistent || !in_window;
    if (same_half(r) >= 0 && s.clear_end - xse_tb.u_check.bs_first[same_half(r)] > clear_lag)
      clear_lag = s.clear_end - xse_tb.u_check.bs_first[same_half(r)];
    if (half_free(r) != 0 && s.half_fell - half_free(r) > half_lag)
      half_lag = s.half_fell - half_free(r);
    if (r > xse_tb.u_check.first && xse_tb.u_check.bs_first[r - 1] - s.pass_end < pass_margin)
      pass_margin = xse_tb.u_check.bs_first[r - 1] - s.pass_end;
    $display("PROBE r %0d frame %0d precinct %0d start %0d window %0d..%0d (%0d, %0d) after lines %0d after half %0d half fell %0d pass end %0d ref_end %0d ref_ok %0d predicted %s counted %0d%s",
             r, xse_tb.u_check.records[r].frame, s.index, s.start, earliest, latest,
             s.start - earliest, latest - s.start, s.start - xse_tb.u_check.lines_ready[r],
             s.start - half_free(r), s.half_fell - half_free(r), s.pass_end, ref_end,
             s.complete, outcome_name(outcome), s.counted,
             consistent && in_window ? "" : " WRONG");
  endfunction

  final
    $display("PROBE SUMMARY precincts %0d frame_forced %0d in_window %0d decided_agree %0d free %0d counted %0d wrong %0d min_after_earliest %0d min_before_latest %0d ref_lag %0d..%0d min_ref_slack %0d half_lag %0d pass_margin %0d clear_lag %0d",
             precincts, frame_forced, in_windows, agree, free_count, counted, wrong, after_earliest,
             before_latest, ref_lag_min, ref_lag_max, ref_slack, half_lag, pass_margin, clear_lag);

endmodule
