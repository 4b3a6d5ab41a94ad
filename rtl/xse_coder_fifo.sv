module xse_coder_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int PW = $clog2(DEPTH);

  logic [WIDTH-1:0] slots [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [PW:0]      count;

  function automatic logic [PW-1:0] advance(input logic [PW-1:0] ptr);
    return (ptr == PW'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push)
        write_ptr <= advance(write_ptr);
      if (pop)
        read_ptr <= advance(read_ptr);
      count <= count + (PW+1)'(push) - (PW+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      slots[write_ptr] <= push_data;
  end

  // a pointer past the last slot reads one below it, so that every index is legal
  always_comb begin
    head = '0;
    for (int i = 0; i < 2 ** PW; i++)
      if (read_ptr == PW'(i))
        head = slots[i < DEPTH ? i : i + DEPTH - 2 ** PW];
  end

  assign not_empty = count != '0;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == (PW+1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && count == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (PW+1)'(read_ptr) < (PW+1)'(DEPTH) && (PW+1)'(write_ptr) < (PW+1)'(DEPTH));

endmodule
