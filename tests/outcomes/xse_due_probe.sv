`timescale 1ns / 1ps

// runs beside the bench as a second top
// The reference input takes the due frame to be the only ended frame with a start due, so
// the vertical transform must never load the end record of a frame with a line pair while
// an earlier frame still has a start due.
module xse_due_probe;

  wire clk = xse_tb.clk;

  int loads = 0;
  int empty_ends = 0;
  int errors = 0;

  logic due;
  assign due = xse_tb.dut.u_vdwt.end_valid && !xse_tb.dut.u_vdwt.frame_over
            && !(xse_tb.dut.u_vdwt.start && xse_tb.dut.u_vdwt.start_last_q);

  always @(posedge clk)
    if (!xse_tb.dut.flush && xse_tb.dut.frame_end) begin
      if (xse_tb.dut.frame_pairs != '0) begin
        loads++;
        if (due) begin
          errors++;
          $error("due probe: cycle %0d, a frame of %0d line pairs ended while an earlier frame had a start due",
                 xse_tb.cycle, xse_tb.dut.frame_pairs);
        end
      end else if (due)
        empty_ends++;
    end

  final
    $display("DUE PROBE: %0d end records loaded, %0d frames without a pair ended while a start was due, %0d errors",
             loads, empty_ends, errors);

endmodule
