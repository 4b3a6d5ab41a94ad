`timescale 1ns / 1ps

`include "xse_tb_tdr.sv"

module xse_bist_fault_tb;

  localparam int MACROS = 16;
  localparam int POLLS = 60;
  localparam int CLEAR_CYCLES = 400;

  // clocks, offset so that no edges meet

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;

  always #(8.333 / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.0;
    forever #50.0 tap_tck = ~tap_tck;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ports

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        vid_tready;
  logic        rin_tready;
  logic [63:0] rout_tdata;
  logic        rout_tvalid;
  logic        rout_tlast;
  logic        rout_tuser;
  logic [63:0] bs_tdata;
  logic [7:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tlast;
  logic        ring_sdo;
  logic        tap_sel;
  logic        tap_capture;
  logic        tap_shift;
  logic        tap_update;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [15:0] scan_out;

  xse_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vid_tdata   (16'h0),
    .vid_tvalid  (1'b0),
    .vid_tready  (vid_tready),
    .vid_tlast   (1'b0),
    .vid_tuser   (1'b0),
    .rin_tdata   (64'h0),
    .rin_tvalid  (1'b0),
    .rin_tready  (rin_tready),
    .rin_tlast   (1'b0),
    .rin_tuser   (1'b0),
    .rout_tdata  (rout_tdata),
    .rout_tvalid (rout_tvalid),
    .rout_tready (1'b1),
    .rout_tlast  (rout_tlast),
    .rout_tuser  (rout_tuser),
    .bs_tdata    (bs_tdata),
    .bs_tkeep    (bs_tkeep),
    .bs_tvalid   (bs_tvalid),
    .bs_tready   (1'b1),
    .bs_tlast    (bs_tlast),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_sdi    (1'b0),
    .ring_sdo    (ring_sdo),
    .ring_upd    (1'b0),
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  xse_tb_tdr u_tdr (
    .tap_tck     (tap_tck),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo)
  );

  // fail map bits in the order of the BIST test data register

  string map_names [MACROS] = '{"LB0", "LB1", "LB2", "CB0", "CB1", "CB2", "CB3", "CB4", "CB5",
                                "RB0", "RB1", "RB2", "RB3", "RB4", "HM0", "HM1"};

  function automatic string map_text(input logic [15:0] map);
    string text = "";
    for (int index = 0; index < MACROS; index++) begin
      if (map[index] === 1'b1)
        text = (text == "") ? map_names[index] : {text, " ", map_names[index]};
      else if (map[index] !== 1'b0)
        text = (text == "") ? $sformatf("%s=x", map_names[index]) : {text, " ", map_names[index], "=x"};
    end
    return (text == "") ? "none" : text;
  endfunction

  // fault and expected fail map named by the run

  string fault = "";
  int    fault_address = 0;
  int    fault_bit = 0;
  int    stuck = 0;
  string expect_name = "none";
  int    macros_seen = 0;
  int    faults_placed = 0;
  string fault_range = "";

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("address=%d", fault_address));
    void'($value$plusargs("bit=%d", fault_bit));
    void'($value$plusargs("stuck=%d", stuck));
    void'($value$plusargs("expect=%s", expect_name));
  end

  // run the march through the test data register as the chip's TAP does

  logic [15:0] expected_map;
  logic [23:0] status;
  int          polls;
  int          busy_polls;
  longint      start_cycle;
  string       problem;

  task automatic finish_run();
    if (problem == "")
      $display("BIST FAULT PASS");
    else begin
      $display("BIST FAULT FAIL: %s", problem);
      $error("%s", problem);
    end
    $finish;
  endtask

  initial begin
    problem = "";
    expected_map = '0;
    if (expect_name != "none") begin
      foreach (map_names[index])
        if (map_names[index] == expect_name)
          expected_map[index] = 1'b1;
      if (expected_map == '0) begin
        problem = $sformatf("no macro %s in the fail map", expect_name);
        finish_run();
      end
    end

    #(4 * 100.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(posedge clk);

    $display("BIST FAULT %0d macros bound", macros_seen);
    if (macros_seen != MACROS)
      problem = $sformatf("%0d macro models bound, %0d expected", macros_seen, MACROS);
    else if (fault != "" && faults_placed != 1)
      problem = $sformatf("fault %s matched %0d macros", fault, faults_placed);
    else if (fault_range != "")
      problem = $sformatf("address %0d bit %0d out of range: %s", fault_address, fault_bit, fault_range);
    else if (fault == "")
      $display("BIST FAULT no fault");
    else
      $display("BIST FAULT macro %s address %0d bit %0d stuck at %0d", fault, fault_address,
               fault_bit, stuck);
    if (problem != "")
      finish_run();

    // run = 0, then run = 1
    u_tdr.write_run(1'b0);
    u_tdr.write_run(1'b1);
    start_cycle = cycle;

    // every poll shifts run = 1 back in
    busy_polls = 0;
    for (polls = 1; polls <= POLLS; polls++) begin
      u_tdr.capture();
      u_tdr.shift(24'h1, status);
      u_tdr.update();
      u_tdr.finish();
      if (status[0] === 1'b1)
        busy_polls++;
      if ($isunknown(status) || (!status[0] && status[1]))
        break;
    end

    $display("BIST FAULT status %06x after %0d polls (%0d busy), %0d core cycles: busy %b done %b fail %b run %b",
             status, polls, busy_polls, cycle - start_cycle, status[0], status[1], status[2], status[19]);
    $display("BIST FAULT fail map %04x (%s), expected %04x (%s)", status[18:3], map_text(status[18:3]),
             expected_map, map_text(expected_map));

    if ($isunknown(status))
      problem = $sformatf("status %06x has unknown bits", status);
    else if (polls > POLLS)
      problem = $sformatf("no done after %0d polls", POLLS);
    else if (busy_polls == 0)
      problem = "busy never seen, so the status may not come from this run";
    else if (status[18:3] != expected_map)
      problem = $sformatf("fail map %04x names %s, expected %s", status[18:3], map_text(status[18:3]),
                          map_text(expected_map));
    else if (status[2] != (expected_map != 0))
      problem = $sformatf("fail %b with fail map %04x", status[2], status[18:3]);
    else if (!status[19] || status[23:20] != 0)
      problem = $sformatf("status %06x, run 1 and bits 23:20 at 0 expected", status);
    finish_run();
  end

  // watchdog, far past the 60 polls
  initial begin
    #(2.0e6);
    problem = "time-out";
    finish_run();
  end

endmodule

// bound into every macro model; the one that the run names keeps its cell stuck
module xse_bist_stuck_sp #(
  parameter int WORDS = 512,
  parameter int BITS = 64
);

  string path;
  string prefix = "xse_bist_fault_tb.dut.";
  string suffix = ".u_stuck";
  string macro;
  string fault = "";
  int    address = 0;
  int    bit_index = 0;
  int    stuck = 0;
  bit    faulty = 1'b0;

  initial begin
    path = $sformatf("%m");
    macro = path.substr(prefix.len(), path.len() - suffix.len() - 1);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("address=%d", address));
    void'($value$plusargs("bit=%d", bit_index));
    void'($value$plusargs("stuck=%d", stuck));
    xse_bist_fault_tb.macros_seen++;
    if (macro == fault) begin
      xse_bist_fault_tb.faults_placed++;
      if (address < 0 || address >= WORDS || bit_index < 0 || bit_index >= BITS)
        xse_bist_fault_tb.fault_range = $sformatf("%s has %0d words of %0d bits", macro, WORDS, BITS);
      else
        faulty = 1'b1;
    end
  end

  // a write lands on the rising edge, so the cell is set back on the falling one
  always @(negedge xse_bist_fault_tb.clk)
    if (faulty)
      i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = stuck[0];

endmodule

module xse_bist_stuck_dp #(
  parameter int WORDS = 256,
  parameter int BITS = 32
);

  string path;
  string prefix = "xse_bist_fault_tb.dut.";
  string suffix = ".u_stuck";
  string macro;
  string fault = "";
  int    address = 0;
  int    bit_index = 0;
  int    stuck = 0;
  bit    faulty = 1'b0;

  initial begin
    path = $sformatf("%m");
    macro = path.substr(prefix.len(), path.len() - suffix.len() - 1);
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("address=%d", address));
    void'($value$plusargs("bit=%d", bit_index));
    void'($value$plusargs("stuck=%d", stuck));
    xse_bist_fault_tb.macros_seen++;
    if (macro == fault) begin
      xse_bist_fault_tb.faults_placed++;
      if (address < 0 || address >= WORDS || bit_index < 0 || bit_index >= BITS)
        xse_bist_fault_tb.fault_range = $sformatf("%s has %0d words of %0d bits", macro, WORDS, BITS);
      else
        faulty = 1'b1;
    end
  end

  always @(negedge xse_bist_fault_tb.clk)
    if (faulty)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = stuck[0];

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist xse_bist_stuck_sp u_stuck ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist xse_bist_stuck_dp u_stuck ();
