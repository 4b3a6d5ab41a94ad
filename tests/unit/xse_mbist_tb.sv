`timescale 1ns / 1ps

`ifndef STUCK_MACRO
`define STUCK_MACRO -1
`endif

module xse_mbist_tb;

  localparam int STUCK = `STUCK_MACRO;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic busy;
  logic [15:0] fail_map;
  logic bist_clk_en;
  logic bist_clk;
  logic bist_en;

  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [13:0][63:0] bist_dout;

  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [7:0]  bist_a_addr;
  logic [31:0] bist_a_din;
  logic [1:0][31:0] bist_a_dout;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_b_addr;
  logic [31:0] bist_b_din;
  logic [1:0][31:0] bist_b_dout;

  logic any_select;
  int errors = 0;
  event check_contents;

  always #4.1665 clk = ~clk;

  xse_mbist dut (.*);

  xse_clkgate u_bist_gate (
    .clk(clk),
    .en(bist_clk_en),
    .test_en(1'b0),
    .gclk(bist_clk)
  );

  // macros, one of them optionally with a stuck cell
  for (genvar m = 0; m < 14; m++) begin : g_sp
    if (m == STUCK) begin : g_stuck
      xse_tb_sram_1p_stuck #(
        .P_DATA_WIDTH(64),
        .P_ADDR_WIDTH(9)
      ) u_core (
        .A_CLK(clk),
        .A_MEN(1'b0),
        .A_WEN(1'b0),
        .A_REN(1'b0),
        .A_ADDR(9'd0),
        .A_DLY(1'b1),
        .A_DIN(64'd0),
        .A_DOUT(bist_dout[m]),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(bist_clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_men),
        .A_BIST_WEN(bist_wen),
        .A_BIST_REN(bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM({64{1'b1}})
      );
    end else begin : g_good
      xse_sram_sp512x64 u_sram (
        .clk(clk),
        .scan_mode(1'b0),
        .men(1'b0),
        .wen(1'b0),
        .ren(1'b0),
        .addr(9'd0),
        .din(64'd0),
        .dout(bist_dout[m]),
        .bist_clk(bist_clk),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din)
      );

      initial begin
        for (int a = 0; a < 512; a++)
          u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      end

      always @(check_contents) begin
        for (int a = 0; a < 512; a++) begin
          if (u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== 64'd0) begin
            $error("macro %0d word %0d not zero after the run", m, a);
            errors++;
          end
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_hm
    if (14 + h == STUCK) begin : g_stuck
      xse_tb_sram_2p_stuck #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(8)
      ) u_core (
        .A_CLK(clk), .A_DLY(1'b1), .A_MEN(1'b0), .A_ADDR(8'd0), .A_DIN(32'd0),
        .A_BM({32{1'b1}}), .A_WEN(1'b0), .A_REN(1'b0), .A_DOUT(bist_a_dout[h]),
        .A_BIST_EN(bist_en), .A_BIST_ADDR(bist_a_addr), .A_BIST_DIN(bist_a_din),
        .A_BIST_BM({32{1'b1}}), .A_BIST_MEN(bist_a_men), .A_BIST_WEN(bist_a_wen),
        .A_BIST_REN(bist_a_ren), .A_BIST_CLK(bist_clk),
        .B_CLK(clk), .B_DLY(1'b1), .B_MEN(1'b0), .B_ADDR(8'd0), .B_DIN(32'd0),
        .B_BM({32{1'b1}}), .B_WEN(1'b0), .B_REN(1'b0), .B_DOUT(bist_b_dout[h]),
        .B_BIST_EN(bist_en), .B_BIST_ADDR(bist_b_addr), .B_BIST_DIN(bist_b_din),
        .B_BIST_BM({32{1'b1}}), .B_BIST_MEN(bist_b_men), .B_BIST_WEN(bist_b_wen),
        .B_BIST_REN(bist_b_ren), .B_BIST_CLK(bist_clk)
      );
    end else begin : g_good
      xse_sram_dp256x32 u_sram (
        .clk(clk),
        .scan_mode(1'b0),
        .a_men(1'b0),
        .a_ren(1'b0),
        .a_addr(8'd0),
        .a_dout(bist_a_dout[h]),
        .b_men(1'b0),
        .b_wen(1'b0),
        .b_addr(8'd0),
        .b_din(32'd0),
        .bist_clk(bist_clk),
        .bist_en(bist_en),
        .bist_a_men(bist_a_men),
        .bist_a_wen(bist_a_wen),
        .bist_a_ren(bist_a_ren),
        .bist_a_addr(bist_a_addr),
        .bist_a_din(bist_a_din),
        .bist_b_men(bist_b_men),
        .bist_b_wen(bist_b_wen),
        .bist_b_ren(bist_b_ren),
        .bist_b_addr(bist_b_addr),
        .bist_b_din(bist_b_din),
        .b_dout(bist_b_dout[h])
      );

      initial begin
        for (int a = 0; a < 256; a++)
          u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      end

      always @(check_contents) begin
        for (int a = 0; a < 256; a++) begin
          if (u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] !== 32'd0) begin
            $error("macro %0d word %0d not zero after the run", 14 + h, a);
            errors++;
          end
        end
      end
    end
  end

  // no access around a change of bist_en
  assign any_select = bist_men | bist_a_men | bist_b_men;

  assert property (@(posedge clk) disable iff (!rst_n)
                   $changed(bist_en) |-> !$past(any_select) && !any_select ##1 !any_select)
  else begin
    errors++;
    $error("select high next to a bist_en change");
  end

  // coverage of every address, value and port
  bit sp_written [2][512];
  bit sp_read [2][512];
  bit hm_written [2][2][256];
  bit hm_read [2][2][256];

  always @(posedge clk) begin
    if (bist_men && bist_wen)
      sp_written[bist_din[0]][bist_addr] = 1'b1;
    if (bist_men && bist_ren)
      sp_read[bist_din[0]][bist_addr] = 1'b1;
    if (bist_a_men && bist_a_wen)
      hm_written[0][bist_a_din[0]][bist_a_addr] = 1'b1;
    if (bist_b_men && bist_b_wen)
      hm_written[1][bist_b_din[0]][bist_b_addr] = 1'b1;
    if (bist_a_men && bist_a_ren)
      hm_read[0][bist_a_din[0]][bist_a_addr] = 1'b1;
    if (bist_b_men && bist_b_ren)
      hm_read[1][bist_b_din[0]][bist_b_addr] = 1'b1;
  end

  task automatic run_bist(output int cycles);
    cycles = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("BIST did not end");
        errors++;
        break;
      end
    end
  endtask

  int cycles;
  logic [15:0] expect_map;

  initial begin
    expect_map = (STUCK >= 0) ? 16'(1 << STUCK) : 16'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (bist_en || bist_clk_en || busy) begin
      $error("BIST active out of reset");
      errors++;
    end

    run_bist(cycles);
    $display("BIST cycles from start to done: %0d", cycles);
    if (fail_map !== expect_map) begin
      $error("fail map %h, expected %h", fail_map, expect_map);
      errors++;
    end
    if (bist_en || bist_clk_en || busy) begin
      $error("BIST still active after done");
      errors++;
    end

    for (int v = 0; v < 2; v++) begin
      for (int a = 0; a < 512; a++) begin
        if (!sp_written[v][a] || !sp_read[v][a]) begin
          $error("1P address %0d value %0d not written and read", a, v);
          errors++;
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int a = 0; a < 256; a++) begin
          if (!hm_written[p][v][a] || !hm_read[p][v][a]) begin
            $error("2P port %0d address %0d value %0d not written and read", p, a, v);
            errors++;
          end
        end
      end
    end

    // every good macro ends all zero
    -> check_contents;
    #1;

    // second run clears the map and gives the same result
    repeat (5) @(negedge clk);
    run_bist(cycles);
    if (fail_map !== expect_map) begin
      $error("second run: fail map %h, expected %h", fail_map, expect_map);
      errors++;
    end

    if (errors == 0)
      $display("UNIT PASS xse_mbist (fail map %h)", fail_map);
    else
      $fatal(1, "UNIT FAIL xse_mbist: %0d errors", errors);
    $finish;
  end

endmodule
