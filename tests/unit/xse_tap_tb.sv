`timescale 1ns / 1ps

module xse_tap_tb;

  logic clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_port_n = 1'b0;
  logic trst_port_n = 1'b0;
  logic rst_n;
  logic tap_trst_n;
  logic test_en = 1'b0;

  logic tap_sel = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift = 1'b0;
  logic tap_update = 1'b0;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  logic bist_run;
  logic bist_active;
  logic [15:0] bist_fail_map;

  int errors = 0;
  int starts = 0;
  int run_length = 2000;
  logic [15:0] run_result = 16'h0123;

  always #4.1665 clk = ~clk;

  initial begin
    #7.3;
    forever #50 tap_tck = ~tap_tck;
  end

  xse_rst_sync u_rst_core (
    .clk(clk),
    .rst_in_n(rst_port_n),
    .scan_mode(1'b0),
    .rst_out_n(rst_n)
  );

  xse_rst_sync u_rst_tap (
    .clk(tap_tck),
    .rst_in_n(trst_port_n),
    .scan_mode(1'b0),
    .rst_out_n(tap_trst_n)
  );

  xse_tap dut (.*);

  // stand-in for the control unit and the BIST controller
  int active_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_fail_map <= '0;
      active_count <= 0;
    end else if (bist_run && !bist_active) begin
      bist_active <= 1'b1;
      bist_fail_map <= '0;
      active_count <= 0;
    end else if (bist_active) begin
      active_count <= active_count + 1;
      if (active_count == run_length / 2)
        bist_fail_map <= run_result;
      if (active_count == run_length)
        bist_active <= 1'b0;
    end
  end

  int run_valid_count = 0;

  always @(posedge clk) begin
    if (bist_run)
      starts++;
    if (dut.run_valid)
      run_valid_count++;
  end

  // chip TAP: inputs change on the falling edge of tap_tck, and tap_tdo is
  // taken before the rising edge that shifts
  task automatic tck_cycle();
    @(negedge tap_tck);
  endtask

  task automatic dr_scan(input logic [23:0] word_in, input int length, output logic [23:0] word_out);
    word_out = '0;
    tck_cycle();
    tap_sel = 1'b1;
    tap_capture = 1'b1;
    tck_cycle();
    tap_capture = 1'b0;
    tap_shift = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_tdi = word_in[i];
      word_out[i] = tap_tdo;
      tck_cycle();
    end
    tap_shift = 1'b0;
    tck_cycle();
    tap_update = 1'b1;
    tck_cycle();
    tap_update = 1'b0;
    tap_sel = 1'b0;
  endtask

  // every scan writes run, so a read writes back the last value
  logic run_written = 1'b0;

  task automatic read_status(output logic [23:0] word_out);
    dr_scan({23'd0, run_written}, 24, word_out);
  endtask

  task automatic write_run(input logic value);
    logic [23:0] scratch;
    run_written = value;
    dr_scan({23'd0, value}, 24, scratch);
  endtask

  task automatic expect_status(input logic [23:0] word, input logic busy, input logic done,
                               input logic [15:0] map, input logic run, input string what);
    logic [23:0] expected;
    expected = {4'd0, run, map, |map, done, busy};
    if (word !== expected) begin
      $error("%s: status %h, expected %h", what, word, expected);
      errors++;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  logic [23:0] status;
  int starts_before;

  initial begin
    repeat (4) tck_cycle();
    rst_port_n = 1'b1;
    trst_port_n = 1'b1;
    repeat (10) tck_cycle();

    read_status(status);
    expect_status(status, 1'b0, 1'b0, 16'd0, 1'b0, "after reset");

    // start, state while running, result
    write_run(1'b1);
    wait_core(100);
    if (starts != 1) begin
      $error("run = 1 gave %0d starts", starts);
      errors++;
    end
    read_status(status);
    expect_status(status, 1'b1, 1'b0, 16'd0, 1'b1, "while running");
    wait_core(run_length + 200);
    read_status(status);
    expect_status(status, 1'b0, 1'b1, run_result, 1'b1, "after the run");

    // run staying at 1 starts nothing
    write_run(1'b1);
    wait_core(200);
    if (starts != 1) begin
      $error("run held at 1 started again");
      errors++;
    end

    // an Update-DR while the previous run bit is still crossing; with no
    // shift the captured busy bit (1) is written back as run
    write_run(1'b0);
    write_run(1'b1);
    wait_core(300);
    write_run(1'b0);
    run_valid_count = 0;
    dr_scan(24'd0, 0, status);
    run_written = 1'b1;
    wait_core(300);
    if (run_valid_count != 2 || dut.run_core !== 1'b1) begin
      $error("quick updates: %0d sets received, run %b", run_valid_count, dut.run_core);
      errors++;
    end
    wait_core(run_length + 200);
    read_status(status);
    expect_status(status, 1'b0, 1'b1, run_result, 1'b1, "after the quick updates");

    // a TAP reset during a run leaves the run going
    write_run(1'b0);
    run_length = 8000;
    run_result = 16'h8004;
    write_run(1'b1);
    wait_core(300);
    starts_before = starts;
    trst_port_n = 1'b0;
    repeat (3) tck_cycle();
    trst_port_n = 1'b1;
    repeat (10) tck_cycle();
    if (!bist_active) begin
      $error("TAP reset stopped the run");
      errors++;
    end
    read_status(status);
    expect_status(status, 1'b1, 1'b0, 16'd0, 1'b1, "after a TAP reset during the run");
    wait_core(run_length);
    read_status(status);
    expect_status(status, 1'b0, 1'b1, run_result, 1'b1, "result after a TAP reset");
    if (starts != starts_before) begin
      $error("TAP reset started a run");
      errors++;
    end

    // a TAP reset with the result already waiting
    trst_port_n = 1'b0;
    repeat (3) tck_cycle();
    trst_port_n = 1'b1;
    repeat (10) tck_cycle();
    read_status(status);
    expect_status(status, 1'b0, 1'b1, run_result, 1'b1, "result delivered again after a TAP reset");

    // a core reset during a run ends it without a result
    write_run(1'b0);
    write_run(1'b1);
    wait_core(run_length * 3 / 4);
    if (!bist_active || bist_fail_map == 16'd0) begin
      $error("run not under way before the core reset");
      errors++;
    end
    rst_port_n = 1'b0;
    wait_core(3);
    rst_port_n = 1'b1;
    repeat (10) tck_cycle();
    run_written = 1'b0;
    read_status(status);
    expect_status(status, 1'b0, 1'b0, 16'd0, 1'b0, "after a core reset during the run");

    // TAP reset at every point of a run bit transfer
    for (int offset = 0; offset < 600; offset += 23) begin
      write_run(1'b0);
      wait_core(100);
      starts_before = starts;
      write_run(1'b1);
      #(offset * 1.0);
      trst_port_n = 1'b0;
      repeat (3) tck_cycle();
      trst_port_n = 1'b1;
      repeat (10) tck_cycle();
      if (starts - starts_before > 1) begin
        $error("TAP reset at +%0d ns: more than one start", offset);
        errors++;
      end
      if (starts != starts_before && dut.run_core !== 1'b1) begin
        $error("TAP reset at +%0d ns: start without run", offset);
        errors++;
      end
      wait_core(run_length + 100);
    end

    if (errors == 0)
      $display("UNIT PASS xse_tap");
    else
      $fatal(1, "UNIT FAIL xse_tap: %0d errors", errors);
    $finish;
  end

endmodule
