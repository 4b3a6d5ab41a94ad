`timescale 1ns / 1ps

module xse_xstate_tb;

  localparam int CYCLES = 400;
  localparam int OUTPUTS = 10;

  // clocks, offset so that no edges meet

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;

  always #(8.333 / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.0;
    forever #50.0 tap_tck = ~tap_tck;
  end

  // ports

  logic        vid_tready;
  logic        rin_tready;
  logic [63:0] rout_tdata;
  logic        rout_tvalid;
  logic        rout_tlast;
  logic        rout_tuser;
  logic [63:0] bs_tdata;
  logic [7:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tlast;
  logic        ring_sdo;
  logic        tap_tdo;
  logic [15:0] scan_out;

  xse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vid_tdata   (16'h0),
    .vid_tvalid  (1'b0),
    .vid_tready  (vid_tready),
    .vid_tlast   (1'b0),
    .vid_tuser   (1'b0),
    .rin_tdata   (64'h0),
    .rin_tvalid  (1'b0),
    .rin_tready  (rin_tready),
    .rin_tlast   (1'b0),
    .rin_tuser   (1'b0),
    .rout_tdata  (rout_tdata),
    .rout_tvalid (rout_tvalid),
    .rout_tready (1'b1),
    .rout_tlast  (rout_tlast),
    .rout_tuser  (rout_tuser),
    .bs_tdata    (bs_tdata),
    .bs_tkeep    (bs_tkeep),
    .bs_tvalid   (bs_tvalid),
    .bs_tready   (1'b1),
    .bs_tlast    (bs_tlast),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_sdi    (1'b0),
    .ring_sdo    (ring_sdo),
    .ring_upd    (1'b0),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_sel     (1'b0),
    .tap_capture (1'b0),
    .tap_shift   (1'b0),
    .tap_update  (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // resets held from the start for exactly their minimum length

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit tap_released = 1'b0;

  initial begin
    #(3 * 8.333) rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    #(3 * 40.0) ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  initial begin
    #(3 * 100.0) tap_trst_n = 1'b1;
    tap_released = 1'b1;
  end

  // control outputs, each checked from the end of its own domain's reset

  string names [OUTPUTS] = '{"vid_tready", "rin_tready", "rout_tvalid", "rout_tlast", "rout_tuser",
                             "bs_tvalid", "bs_tlast", "bs_tkeep", "ring_sdo", "tap_tdo"};
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples = 0;

  function automatic void sample(input int index, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_released) begin
      samples++;
      sample(0, {7'b0, vid_tready});
      sample(1, {7'b0, rin_tready});
      sample(2, {7'b0, rout_tvalid});
      sample(3, {7'b0, rout_tlast});
      sample(4, {7'b0, rout_tuser});
      sample(5, {7'b0, bs_tvalid});
      sample(6, {7'b0, bs_tlast});
      sample(7, bs_tkeep);
    end
    if (ring_released)
      sample(8, {7'b0, ring_sdo});
    if (tap_released)
      sample(9, {7'b0, tap_tdo});
  end

  // run on for a few hundred cycles after the last release

  int failed;

  initial begin
    wait (core_released && ring_released && tap_released);
    repeat (CYCLES) @(posedge clk);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $error("%s is unknown in %0d samples, first at %0.3f ns", names[index], unknown[index],
               first_unknown[index]);
      end
    end
    if (failed == 0)
      $display("XSTATE PASS: %0d outputs known in %0d core cycles after reset", OUTPUTS, samples);
    else
      $display("XSTATE FAIL: %0d of %0d outputs unknown", failed, OUTPUTS);
    $finish;
  end

endmodule
