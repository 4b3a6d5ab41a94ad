`timescale 1ns / 1ps

module xse_tb_tdr (
  input  logic tap_tck,
  output logic tap_sel,
  output logic tap_capture,
  output logic tap_shift,
  output logic tap_update,
  output logic tap_tdi,
  input  logic tap_tdo
);

  realtime update_time;
  realtime capture_time;

  initial begin
    tap_sel = 1'b0;
    tap_capture = 1'b0;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    tap_tdi = 1'b0;
  end

  // the chip's TAP drives on the falling edge of tap_tck
  task automatic capture();
    @(negedge tap_tck);
    tap_sel = 1'b1;
    tap_capture = 1'b1;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    @(posedge tap_tck);
    capture_time = $realtime;
  endtask

  task automatic shift(input logic [23:0] data_in, output logic [23:0] data_out,
                       input int bits = 24);
    for (int i = 0; i < bits; i++) begin
      @(negedge tap_tck);
      data_out[i] = tap_tdo;
      tap_sel = 1'b1;
      tap_capture = 1'b0;
      tap_shift = 1'b1;
      tap_tdi = data_in[i];
    end
  endtask

  task automatic update();
    @(negedge tap_tck);
    tap_sel = 1'b1;
    tap_capture = 1'b0;
    tap_shift = 1'b0;
    tap_update = 1'b1;
    @(posedge tap_tck);
    update_time = $realtime;
  endtask

  task automatic finish();
    @(negedge tap_tck);
    tap_sel = 1'b0;
    tap_capture = 1'b0;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    tap_tdi = 1'b0;
  endtask

  task automatic read(output logic [23:0] status);
    capture();
    shift('0, status);
    finish();
  endtask

  task automatic write_run(input bit run);
    logic [23:0] unused;
    shift({23'b0, run}, unused);
    update();
    finish();
  endtask

endmodule
