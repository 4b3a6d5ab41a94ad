`timescale 1ns / 1ps

// runs beside the bench as a second top and reads its design's ports
module xse_power_probe;

  localparam int PRECINCTS = 12;
  localparam int SETTLE_CYCLES = 100;

  wire clk = xse_tb.dut.clk;
  wire vid_take = xse_tb.dut.vid_tvalid && xse_tb.dut.vid_tready;
  wire rin_take = xse_tb.dut.rin_tvalid && xse_tb.dut.rin_tready;
  wire bs_end = xse_tb.dut.bs_tvalid && xse_tb.dut.bs_tready && xse_tb.dut.bs_tlast;
  wire rout_end = xse_tb.dut.rout_tvalid && xse_tb.dut.rout_tready && xse_tb.dut.rout_tlast;

  // port events

  realtime second_frame = 0;
  realtime last_bs = 0;
  realtime last_rout = 0;
  realtime last_setup = 0;
  realtime first_video = 0;
  int frames = 0;
  int bs_packets = 0;
  int rout_packets = 0;

  always @(posedge clk) begin
    if (vid_take && xse_tb.dut.vid_tuser) begin
      frames++;
      if (frames == 2)
        second_frame = $realtime;
    end
    if (bs_end && bs_packets < 2 * PRECINCTS) begin
      bs_packets++;
      last_bs = $realtime;
    end
    if (rout_end && rout_packets < 2 * PRECINCTS) begin
      rout_packets++;
      last_rout = $realtime;
    end
    if (first_video == 0) begin
      if (xse_tb.dut.vid_tvalid)
        first_video = $realtime;
      else if (rin_take || xse_tb.dut.ring_upd || xse_tb.dut.tap_sel)
        last_setup = $realtime;
    end
  end

  // window of each load, printed when the bench ends

  string test = "workload";
  real period_ns = 8.333;

  final begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test)
      // the second frame of the static desktop is coded against its reference
      "partial":
        if (frames >= 2 && bs_packets == 2 * PRECINCTS && rout_packets == 2 * PRECINCTS)
          $display("POWER window %0d %0d", $rtoi(second_frame),
                   $rtoi((last_bs > last_rout ? last_bs : last_rout) + period_ns));
        else
          $display("POWER no window: %0d frames, %0d bitstream and %0d reference packets",
                   frames, bs_packets, rout_packets);
      "idle":
        if (first_video > last_setup + SETTLE_CYCLES * period_ns)
          $display("POWER window %0d %0d", $rtoi(last_setup + SETTLE_CYCLES * period_ns),
                   $rtoi(first_video));
        else
          $display("POWER no window: video at %0.0f ns, setup until %0.0f ns",
                   first_video, last_setup);
      default: ;
    endcase
  end

  // a second run dumps the window and ends with it

  string dump;
  longint from_ns;
  longint to_ns;

  initial begin
    if ($value$plusargs("power_dump=%s", dump)) begin
      if (!$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns))
        $fatal(1, "power_dump needs power_from_ns and power_to_ns");
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(1, xse_tb.dut);
      #(to_ns - from_ns);
      $display("POWER dumped %0d ns to %0d ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
