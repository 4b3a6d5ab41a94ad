module xse_coder_fifo_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // two depths, one that fills its pointer range and one that leaves three codes unused
  logic        clear;
  logic [1:0]  push;
  logic [1:0]  pop;
  logic [15:0] push_data;
  logic [15:0] head6;
  logic [15:0] head8;
  logic [1:0]  not_empty;

  xse_coder_fifo #(.WIDTH(16), .DEPTH(6)) u_fifo6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (push[0]),
    .push_data (push_data),
    .pop       (pop[0]),
    .head      (head6),
    .not_empty (not_empty[0])
  );

  xse_coder_fifo #(.WIDTH(16), .DEPTH(8)) u_fifo8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (push[1]),
    .push_data (push_data),
    .pop       (pop[1]),
    .head      (head8),
    .not_empty (not_empty[1])
  );

  // reference queues
  logic [15:0] model6 [$];
  logic [15:0] model8 [$];
  int          pops [2];
  int          wraps;

  task automatic check(input int which, input logic [15:0] head, ref logic [15:0] model [$]);
    if (not_empty[which] !== (model.size() != 0)) begin
      $error("fifo %0d: not_empty %b with %0d entries", which, not_empty[which], model.size());
      errors++;
    end else if (model.size() != 0 && head !== model[0]) begin
      $error("fifo %0d: head %h, expected %h", which, head, model[0]);
      errors++;
    end
  endtask

  task automatic step(input int fill_bias);
    logic [1:0] want_push;
    logic [1:0] want_pop;
    int         limit [2];
    int         size [2];
    limit = '{6, 8};
    size = '{model6.size(), model8.size()};
    for (int f = 0; f < 2; f++) begin
      want_pop[f] = size[f] != 0 && $urandom_range(99) >= fill_bias;
      want_push[f] = $urandom_range(99) < fill_bias && (size[f] < limit[f] || want_pop[f]);
    end
    push = want_push;
    pop = want_pop;
    push_data = 16'($urandom);
    @(posedge clk);
    #1;
    if (want_pop[0]) begin
      void'(model6.pop_front());
      pops[0]++;
    end
    if (want_pop[1]) begin
      void'(model8.pop_front());
      pops[1]++;
    end
    if (want_push[0])
      model6.push_back(push_data);
    if (want_push[1])
      model8.push_back(push_data);
    push = '0;
    pop = '0;
    check(0, head6, model6);
    check(1, head8, model8);
  endtask

  initial begin
    clear = 1'b0;
    push = '0;
    pop = '0;
    push_data = '0;
    pops = '{0, 0};
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    #1;
    check(0, head6, model6);
    check(1, head8, model8);

    // fill to the brim, drain, and run long mixed phases so the pointers wrap many times
    for (int phase = 0; phase < 40; phase++)
      for (int n = 0; n < 50; n++)
        step(phase % 4 == 0 ? 90 : (phase % 4 == 2 ? 10 : 50));

    // a clear in the middle empties both
    repeat (4)
      step(90);
    clear = 1'b1;
    @(posedge clk);
    #1;
    clear = 1'b0;
    model6.delete();
    model8.delete();
    check(0, head6, model6);
    check(1, head8, model8);
    for (int n = 0; n < 200; n++)
      step(50);

    wraps = pops[0] / 6;
    $display("pops %0d and %0d, depth-6 pointer wrapped %0d times", pops[0], pops[1], wraps);
    if (wraps < 50) begin
      $error("too few wraps of the depth-6 pointer");
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
