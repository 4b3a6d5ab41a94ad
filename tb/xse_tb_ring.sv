`timescale 1ns / 1ps

module xse_tb_ring (
  input  logic ring_clk,
  output logic ring_sdi,
  output logic ring_upd,
  input  logic ring_sdo
);

  realtime update_time;

  initial begin
    ring_sdi = 1'b0;
    ring_upd = 1'b0;
  end

  // The ring shifts on every edge without ring_upd, so an update must follow
  // the 112th shift directly and the status must be read right after it.
  // Inputs change and ring_sdo is read on the falling edge.

  task automatic exchange(input logic [111:0] data_in, output logic [111:0] data_out);
    for (int i = 0; i < 112; i++) begin
      @(negedge ring_clk);
      data_out[i] = ring_sdo;
      ring_sdi = data_in[i];
      ring_upd = 1'b0;
    end
  endtask

  task automatic shift_bits(input logic [111:0] data, input int bits);
    for (int i = 0; i < bits; i++) begin
      @(negedge ring_clk);
      ring_sdi = data[i];
      ring_upd = 1'b0;
    end
  endtask

  task automatic load(input logic [111:0] data);
    logic [111:0] unused;
    exchange(data, unused);
  endtask

  task automatic update(input int edges = 1);
    @(negedge ring_clk);
    ring_upd = 1'b1;
    @(posedge ring_clk);
    update_time = $realtime;
    repeat (edges - 1) @(negedge ring_clk);
  endtask

  task automatic unload(output logic [111:0] status);
    exchange('0, status);
  endtask

  task automatic release_update();
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  task automatic write(input logic [111:0] config_word);
    load(config_word);
    update();
    release_update();
  endtask

  task automatic write_read(input logic [111:0] config_word, output logic [111:0] status);
    load(config_word);
    update();
    unload(status);
  endtask

  task automatic idle(input int edges);
    repeat (edges) @(negedge ring_clk);
  endtask

endmodule
