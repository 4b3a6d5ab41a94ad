module xse_ctrl_march #(
  parameter int ADDR_BITS = 9,
  parameter int PASSES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 op_read,
  output logic                 op_write,
  output logic                 op_one,
  output logic [ADDR_BITS-1:0] op_addr,
  output logic                 pass,
  output logic                 done
);

  localparam logic [ADDR_BITS-1:0] ADDR_LAST = '1;

  logic       running;
  logic [2:0] element;
  logic       phase;
  logic       single;
  logic       descending;
  logic       step;
  logic       element_end;
  logic       last_pass;

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign single = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);

  assign op_read = running & (element == 3'd5 || (element != 3'd0 && !phase));
  assign op_write = running & (element == 3'd0 || (element != 3'd5 && phase));
  assign op_one = ((element == 3'd1 || element == 3'd3) && phase) ||
                  ((element == 3'd2 || element == 3'd4) && !phase);

  assign step = single | phase;
  assign element_end = descending ? (op_addr == '0) : (op_addr == ADDR_LAST);
  assign last_pass = (PASSES == 1) || pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      op_addr <= '0;
      pass <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start && !running) begin
        running <= 1'b1;
        element <= 3'd0;
        phase <= 1'b0;
        op_addr <= '0;
        pass <= 1'b0;
      end else if (running) begin
        phase <= ~single & ~phase;

        if (step && !element_end) begin
          if (descending)
            op_addr <= op_addr - 1'b1;
          else
            op_addr <= op_addr + 1'b1;
        end

        // next element, next pass or the end
        if (step && element_end) begin
          if (element == 3'd2 || element == 3'd3)
            op_addr <= ADDR_LAST;
          else
            op_addr <= '0;

          if (element != 3'd5) begin
            element <= element + 3'd1;
          end else if (!last_pass) begin
            element <= 3'd0;
            pass <= 1'b1;
          end else begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
