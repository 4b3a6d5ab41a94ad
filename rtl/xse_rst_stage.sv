module xse_rst_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic held;

  // The stage copies its input rather than a constant, so that a four-state start
  // stays unknown until the first reset instead of looking released.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      held <= 1'b0;
    else
      held <= rst_in_n;
  end

  assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
