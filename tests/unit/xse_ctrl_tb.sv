`timescale 1ns / 1ps

module xse_ctrl_tb;

  import xse_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  cfg_t ring_cfg = '0;
  logic ring_cfg_valid = 1'b0;
  cfg_t cfg_pending;
  logic frame_start = 1'b0;
  cfg_t frame_cfg = '0;
  logic frame_force_intra;
  logic restart;
  logic rin_restart;
  logic prod_start = 1'b0;
  logic prod_half = 1'b0;
  logic cod_done = 1'b0;
  logic cod_half = 1'b0;
  logic [3:0] cod_setting = '0;
  logic cod_diff = 1'b0;
  logic cod_budget_err = 1'b0;
  logic [1:0] hm_free = 2'b00;
  logic [1:0] half_busy;
  logic overrun = 1'b0;
  logic ref_missing = 1'b0;
  logic line_error = 1'b0;
  logic [101:0] status;
  logic hm_clear_req;
  logic hm_clear_done = 1'b0;
  logic bist_run = 1'b0;
  logic out_quiet = 1'b0;
  logic mbist_start;
  logic mbist_done;
  logic bist_active;
  logic halt;
  logic flush;
  logic gate_force;
  logic busy;

  logic mbist_busy;
  logic [15:0] fail_map;
  logic bist_clk_en;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic bist_a_men;
  logic bist_a_wen;
  logic bist_a_ren;
  logic [7:0] bist_a_addr;
  logic [31:0] bist_a_din;
  logic bist_b_men;
  logic bist_b_wen;
  logic bist_b_ren;
  logic [7:0] bist_b_addr;
  logic [31:0] bist_b_din;

  int errors = 0;
  int cycle = 0;

  always #4.1665 clk = ~clk;

  xse_ctrl dut (.*);

  xse_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(mbist_start),
    .done(mbist_done),
    .busy(mbist_busy),
    .fail_map(fail_map),
    .bist_clk_en(bist_clk_en),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout('0),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_dout('0),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din),
    .bist_b_dout('0)
  );

  // rules checked in every cycle
  logic any_select;
  assign any_select = bist_men | bist_a_men | bist_b_men;

  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed(bist_en) |-> !$past(any_select) && !any_select ##1 !any_select)
  else begin
    errors++;
    $error("select high next to a bist_en change");
  end

  assert property (@(posedge clk) disable iff (!rst_n) gate_force == (halt | flush))
  else begin
    errors++;
    $error("gate_force differs from halt or flush");
  end

  assert property (@(posedge clk) disable iff (!rst_n) bist_en |-> halt)
  else begin
    errors++;
    $error("BIST enabled without halt");
  end

  assert property (@(posedge clk) disable iff (!rst_n) flush |-> halt)
  else begin
    errors++;
    $error("flush without halt");
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    step();
    signal = 1'b0;
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  // one-cycle outputs are counted while they are high
  int restarts = 0;
  int rin_restarts = 0;
  int flushes = 0;
  int mbist_starts = 0;
  int last_restart = 0;
  int last_flush = 0;
  int last_mbist_start = 0;
  int last_mbist_done = 0;
  int last_clear_rise = 0;
  logic clear_req_before = 1'b0;

  always @(posedge clk) begin
    if (restart) begin
      restarts++;
      last_restart = cycle;
    end
    if (rin_restart)
      rin_restarts++;
    if (flush) begin
      flushes++;
      last_flush = cycle;
    end
    if (mbist_start) begin
      mbist_starts++;
      last_mbist_start = cycle;
    end
    if (mbist_done)
      last_mbist_done = cycle;
    if (hm_clear_req && !clear_req_before)
      last_clear_rise = cycle;
    clear_req_before = hm_clear_req;
    cycle++;
  end

  task automatic clear_histograms(input int wait_cycles);
    check(hm_clear_req && halt, "histogram clear not requested with halt high");
    step(wait_cycles);
    check(hm_clear_req && halt, "histogram clear request dropped early");
    pulse(hm_clear_done);
    step();
    check(!hm_clear_req && !halt, "halt or clear request still high after the clear");
  endtask

  // a frame, with force_intra checked two cycles after its start
  task automatic frame(input logic [4:0] width64, input logic [10:0] height, input logic diff_en,
                       input logic [7:0] refresh, input logic expect_intra, input string what);
    frame_cfg = '0;
    frame_cfg.width64 = width64;
    frame_cfg.height = height;
    frame_cfg.diff_en = diff_en;
    frame_cfg.refresh = refresh;
    frame_cfg.enable = 1'b1;
    pulse(frame_start);
    step();
    if (frame_force_intra !== expect_intra) begin
      $error("%s: frame_force_intra %b, expected %b", what, frame_force_intra, expect_intra);
      errors++;
    end
    step(5);
  endtask

  int count;

  initial begin
    step(3);
    rst_n = 1'b1;
    step(2);

    // histogram clear after reset
    check(gate_force, "gate_force low during the clear after reset");
    clear_histograms(170);
    check(restarts == 1, "no restart after the clear");
    check(cfg_pending == ring_cfg, "cfg_pending is not the ring's set");

    // frame state
    count = rin_restarts;
    frame(5'd30, 11'd1080, 1'b1, 8'd0, 1'b1, "first frame after reset");
    frame(5'd30, 11'd1080, 1'b1, 8'd0, 1'b0, "second frame");
    frame(5'd30, 11'd1080, 1'b0, 8'd0, 1'b1, "diff_en = 0");
    frame(5'd30, 11'd1080, 1'b1, 8'd0, 1'b0, "diff_en = 1 again");
    check(rin_restarts == count, "reference input restarted without a size change");
    frame(5'd20, 11'd1080, 1'b1, 8'd3, 1'b1, "width change");
    check(rin_restarts == count + 1, "no reference input restart on a width change");
    check(restarts == 1, "width change restarted the video input");
    frame(5'd20, 11'd1080, 1'b1, 8'd3, 1'b0, "refresh 3, frame 1");
    frame(5'd20, 11'd1080, 1'b1, 8'd3, 1'b0, "refresh 3, frame 2");
    frame(5'd20, 11'd1080, 1'b1, 8'd3, 1'b1, "refresh 3, frame 3");
    frame(5'd20, 11'd1080, 1'b1, 8'd3, 1'b0, "refresh 3, frame 4");
    frame(5'd20, 11'd720, 1'b1, 8'd3, 1'b1, "height change");
    frame(5'd20, 11'd720, 1'b1, 8'd1, 1'b1, "refresh 1");
    frame(5'd20, 11'd720, 1'b1, 8'd1, 1'b1, "refresh 1 again");
    check(rin_restarts == count + 2, "no reference input restart on a height change");

    // buffer halves
    prod_half = 1'b0;
    pulse(prod_start);
    check(half_busy == 2'b01, "half 0 not busy after its production start");
    hm_free = 2'b11;
    step(3);
    check(half_busy == 2'b01, "half 0 freed by hm_free alone");
    prod_half = 1'b1;
    pulse(prod_start);
    check(half_busy == 2'b11, "half 1 not busy after its production start");
    hm_free = 2'b00;
    cod_half = 1'b0;
    cod_setting = 4'd9;
    cod_diff = 1'b1;
    pulse(cod_done);
    step(3);
    check(half_busy == 2'b11, "half 0 freed before its histogram macro");
    hm_free = 2'b01;
    step(2);
    check(half_busy == 2'b10, "half 0 not freed after cod_done and hm_free");
    cod_half = 1'b1;
    cod_budget_err = 1'b1;
    cod_setting = 4'd15;
    cod_diff = 1'b0;
    pulse(cod_done);
    cod_budget_err = 1'b0;
    step(3);
    check(half_busy == 2'b10, "half 1 freed before its histogram macro");
    hm_free = 2'b11;
    step(2);
    check(half_busy == 2'b00, "half 1 not freed");
    cod_half = 1'b0;
    pulse(cod_done);
    step(2);
    prod_half = 1'b0;
    pulse(prod_start);
    step(3);
    check(half_busy == 2'b01, "an early cod_done freed a later production");

    // precinct produced twice after a cut
    hm_free = 2'b11;
    prod_half = 1'b1;
    pulse(prod_start);
    count = status[31:16];
    for (int pass = 0; pass < 2; pass++) begin
      hm_free = 2'b01;
      step(20);
      hm_free = 2'b11;
      step(20);
      check(half_busy == 2'b11, "half 1 freed without cod_done");
    end
    check(status[31:16] == 16'(count), "precinct counted without cod_done");
    hm_free = 2'b01;
    cod_half = 1'b1;
    pulse(cod_done);
    step(3);
    check(half_busy == 2'b11, "half 1 freed before the clear of its second histogram");
    hm_free = 2'b11;
    step(2);
    check(half_busy == 2'b01, "half 1 not freed after the second production's cod_done");
    check(status[31:16] == 16'(count + 1), "second production not counted once");

    // status counters
    repeat (3) pulse(overrun);
    repeat (2) pulse(ref_missing);
    repeat (4) pulse(line_error);
    ring_cfg.budget = 16'd777;
    pulse(ring_cfg_valid);
    ring_cfg.budget = 16'd555;
    pulse(ring_cfg_valid);
    step();
    check(status[15:0] == 16'd12, "frames count");
    check(status[31:16] == 16'd4, "precincts count");
    check(status[47:32] == 16'd3, "overruns count");
    check(status[55:48] == 8'd1, "budget_errors count");
    check(status[63:56] == 8'd2, "ref_missing count");
    check(status[67:64] == 4'd15 && status[68] == 1'b0, "last setting and mode");
    check(status[69] == 1'b0, "bit 69 is not left to the ring");
    check(status[77:70] == 8'd2, "cfg_count");
    check(status[93:78] == 16'd555, "cfg_budget");
    check(status[101:94] == 8'd4, "line_errors count");

    // BIST entry and exit, with a half held and the output not yet quiet
    out_quiet = 1'b0;
    pulse(bist_run);
    step();
    check(halt && bist_active && gate_force, "halt or bist_active not raised for BIST");
    step(20);
    check(flushes == 0, "flush before the outputs were quiet");
    check(half_busy == 2'b01, "half released before the flush");
    out_quiet = 1'b1;
    step(2);
    check(flushes == 1 && half_busy == 2'b00, "flush missing or halves still held");
    wait (mbist_start);
    step(2);
    check(last_mbist_start - last_flush == 3, "BIST not started two idle cycles after the flush");
    check(bist_clk_en || mbist_busy, "BIST controller not running");
    pulse(bist_run);
    wait (mbist_done);
    step(5);
    check(hm_clear_req && halt && bist_active, "histogram clear not requested after BIST");
    check(last_clear_rise - last_mbist_done == 3, "histogram clear not two idle cycles after BIST");
    check(!bist_en && !bist_clk_en, "BIST clock or enable left on");
    count = restarts;
    clear_histograms(170);
    check(!bist_active, "bist_active still high");
    check(restarts == count + 1, "no restart after BIST");
    check(mbist_starts == 1, "a run request during BIST started another run");
    frame(5'd20, 11'd720, 1'b1, 8'd0, 1'b1, "first frame after BIST");
    frame(5'd20, 11'd720, 1'b1, 8'd0, 1'b0, "second frame after BIST");

    // core reset in the middle of BIST
    out_quiet = 1'b1;
    pulse(bist_run);
    wait (bist_en);
    step(1000);
    rst_n = 1'b0;
    step();
    check(!bist_en && !bist_clk_en && !bist_active && halt && hm_clear_req,
          "core reset did not end BIST");
    check(status[15:0] == 16'd0, "status not cleared by the core reset");
    rst_n = 1'b1;
    step(2);
    clear_histograms(5);
    frame(5'd20, 11'd720, 1'b1, 8'd0, 1'b1, "first frame after a core reset");

    if (errors == 0)
      $display("UNIT PASS xse_ctrl");
    else
      $fatal(1, "UNIT FAIL xse_ctrl: %0d errors", errors);
    $finish;
  end

endmodule
