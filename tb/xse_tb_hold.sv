`timescale 1ns / 1ps

module xse_tb_hold #(
  parameter int    WIDTH = 64,
  parameter string NAME = "stream"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  int errors = 0;
  bit waiting = 0;
  logic [WIDTH-1:0] held;

  // an offered beat must stay, unchanged, until it transfers
  always @(posedge clk) begin
    if (!rst_n)
      waiting <= 0;
    else begin
      if (waiting && (!valid || payload != held)) begin
        errors++;
        $error("%s: offered beat %s before it transferred", NAME,
               valid ? "changed" : "withdrawn");
      end
      waiting <= valid && !ready;
      held <= payload;
    end
  end

endmodule
