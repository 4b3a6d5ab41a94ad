`timescale 1ns / 1ps

module xse_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 50.0;

  // shift mode: every clock at 50 ns in phase, resets released

  logic clock = 1'b0;
  always #(PERIOD_NS / 2.0) clock = ~clock;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] rout_tdata;
  logic [63:0] bs_tdata;
  logic [7:0]  bs_tkeep;
  logic        vid_tready;
  logic        rin_tready;
  logic        rout_tvalid;
  logic        rout_tlast;
  logic        rout_tuser;
  logic        bs_tvalid;
  logic        bs_tlast;
  logic        ring_sdo;
  logic        tap_tdo;

  xse_top dut (
    .clk         (clock),
    .rst_n       (1'b1),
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
    .rout_tready (1'b0),
    .rout_tlast  (rout_tlast),
    .rout_tuser  (rout_tuser),
    .bs_tdata    (bs_tdata),
    .bs_tkeep    (bs_tkeep),
    .bs_tvalid   (bs_tvalid),
    .bs_tready   (1'b0),
    .bs_tlast    (bs_tlast),
    .ring_clk    (clock),
    .ring_rst_n  (1'b1),
    .ring_sdi    (1'b0),
    .ring_sdo    (ring_sdo),
    .ring_upd    (1'b0),
    .tap_tck     (clock),
    .tap_trst_n  (1'b1),
    .tap_sel     (1'b0),
    .tap_capture (1'b0),
    .tap_shift   (1'b0),
    .tap_update  (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // chain lengths from the stitching order

  int registers [CHAINS];
  int latches [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    string line;
    string domain;
    string name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain list %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2)
        continue;
      if ($sscanf(line, "%d %s %s", chain, domain, name) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "bad line in the chain list: %s", line);
      if (domain == "lockup")
        latches[chain]++;
      else
        registers[chain]++;
    end
    $fclose(file);
  endtask

  // stimulus and capture

  bit stimulus [CHAINS][$];
  logic captured [CHAINS][$];

  function automatic int unknowns(input int chain, input int delay);
    int count = 0;
    for (int t = delay; t < captured[chain].size(); t++)
      if ($isunknown(captured[chain][t]))
        count++;
    return count;
  endfunction

  function automatic int mismatches(input int chain, input int delay);
    int count = 0;
    for (int t = delay; t < captured[chain].size(); t++)
      if (captured[chain][t] !== stimulus[chain][t - delay])
        count++;
    return count;
  endfunction

  int cycles;
  int longest;
  int failed;
  int errors;
  int seen;
  string path;

  initial begin
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    read_chains(path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (registers[chain] == 0)
        $fatal(1, "chain %0d has no registers", chain);
      if (registers[chain] > longest)
        longest = registers[chain];
    end

    // every chain is flushed twice with random bits
    cycles = 2 * longest + 16;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain].push_back(scan_out[chain]);
        stimulus[chain].push_back(1'($urandom));
        scan_in[chain] = stimulus[chain][t];
      end
    end

    // a lockup latch passes its bit on in the same cycle, so a chain's delay is its register count
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, registers[chain]);
      if (errors == 0) begin
        $display("chain %0d: %0d registers, %0d lockup latches, delay %0d cycles, pass",
                 chain, registers[chain], latches[chain], registers[chain]);
      end else begin
        seen = -1;
        for (int delay = 1; delay <= longest + 8; delay++)
          if (mismatches(chain, delay) == 0) begin
            seen = delay;
            break;
          end
        failed++;
        if (seen < 0)
          $error("chain %0d: %0d registers, %0d of %0d bits wrong (%0d unknown), no delay fits",
                 chain, registers[chain], errors, cycles - registers[chain],
                 unknowns(chain, registers[chain]));
        else
          $error("chain %0d: %0d registers, but scan_out follows scan_in after %0d cycles",
                 chain, registers[chain], seen);
      end
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
