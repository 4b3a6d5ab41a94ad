`timescale 1ns / 1ps

module xse_ring_tb;

  import xse_pkg::*;

  localparam cfg_t CFG_RESET = '{
    gain: 60'd0, refresh: 8'd0, budget: 16'd4096, height: 11'd1080,
    width64: 5'd30, diff_en: 1'b0, enable: 1'b0
  };

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_port_n = 1'b0;
  logic ring_rst_port_n = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic test_en = 1'b0;

  logic ring_sdi = 1'b0;
  logic ring_sdo;
  logic ring_upd = 1'b0;
  cfg_t cfg_pending;
  logic cfg_received;
  logic [101:0] status;
  logic [15:0] snap = '0;

  int errors = 0;
  int received = 0;

  always #4.1665 clk = ~clk;

  initial begin
    #3.1;
    forever #20 ring_clk = ~ring_clk;
  end

  xse_rst_sync u_rst_core (
    .clk(clk),
    .rst_in_n(rst_port_n),
    .scan_mode(1'b0),
    .rst_out_n(rst_n)
  );

  xse_rst_sync u_rst_ring (
    .clk(ring_clk),
    .rst_in_n(ring_rst_port_n),
    .scan_mode(1'b0),
    .rst_out_n(ring_rst_n)
  );

  xse_ring dut (.*);

  // Every field of the status derives from one counter, so a set that mixes
  // two snapshots is seen at once.
  always @(posedge clk)
    snap <= snap + 16'd1;

  function automatic logic [101:0] status_of(logic [15:0] n);
    return {n[7:0], n, n[7:0], 1'b0, n[0], n[3:0], n[7:0], n[7:0], n, n, n};
  endfunction

  assign status = status_of(snap);

  function automatic bit status_whole(logic [111:0] word);
    logic [101:0] body;
    body = word[101:0];
    body[69] = 1'b0;
    return word[111:102] == '0 && body == status_of(word[15:0]);
  endfunction

  always @(posedge clk)
    if (cfg_received)
      received++;

  // The held set of each crossing must stay put while the destination may
  // still sample it.
  always @(dut.u_cfg.held) begin
    if (dut.u_cfg.u_req_sync.meta || dut.u_cfg.u_req_sync.q || dut.u_cfg.dst_ack) begin
      $error("configuration held set changed during a capture window");
      errors++;
    end
  end

  always @(dut.u_status.held) begin
    if (dut.u_status.u_req_sync.meta || dut.u_status.u_req_sync.q || dut.u_status.dst_ack) begin
      $error("status held set changed during a capture window");
      errors++;
    end
  end

  // every status set that reaches the ring is whole
  always @(dut.status_ring) begin
    if (ring_rst_n && dut.status_ring != '0 &&
        !status_whole({10'd0, dut.status_ring[100:69], 1'b0, dut.status_ring[68:0]})) begin
      $error("status set arrived mixed: %h", dut.status_ring);
      errors++;
    end
  end

  // handshake phases seen since the last update
  bit req_seen;
  bit ack_seen;

  always @(posedge dut.u_cfg.src_req)
    req_seen = 1'b1;

  always @(posedge dut.u_cfg.dst_ack)
    ack_seen = 1'b1;

  // ring host, every task starts and ends just after a falling edge
  task automatic exchange(input logic [111:0] word_in, output logic [111:0] word_out);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_sdi = word_in[i];
      word_out[i] = ring_sdo;
      @(negedge ring_clk);
    end
  endtask

  task automatic update();
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
  endtask

  task automatic settle();
    repeat (30) @(negedge ring_clk);
  endtask

  function automatic cfg_t random_cfg();
    cfg_t c;
    c = {$urandom, $urandom, $urandom, $urandom};
    return c;
  endfunction

  task automatic check_cfg(input cfg_t expected, input string what);
    if (cfg_pending !== expected) begin
      $error("%s: cfg_pending %h, expected %h", what, cfg_pending, expected);
      errors++;
    end
  endtask

  task automatic reset_both();
    rst_port_n = 1'b0;
    ring_rst_port_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    rst_port_n = 1'b1;
    ring_rst_port_n = 1'b1;
    settle();
  endtask

  // load a known set first so that the outcome of a reset is clear
  task automatic apply(input cfg_t c);
    logic [111:0] out;
    exchange({10'd0, c}, out);
    update();
    settle();
    check_cfg(c, "apply");
  endtask

  cfg_t cfg_a;
  cfg_t cfg_b;
  cfg_t cfg_c;
  logic [111:0] word_out;
  int count_before;
  int delivered_runs;
  int dropped_runs;

  initial begin
    reset_both();
    check_cfg(CFG_RESET, "after reset");

    // plain update and status read back
    // The ring shifts in every ring_clk cycle without ring_upd, so the status
    // is read in the exchange right after the update.
    cfg_a = random_cfg();
    count_before = received;
    exchange({10'd0, cfg_a}, word_out);
    if (word_out !== '0) begin
      $error("ring not clear after reset: %h", word_out);
      errors++;
    end
    update();
    cfg_b = random_cfg();
    exchange({10'd0, cfg_b}, word_out);
    check_cfg(cfg_a, "first update");
    if (received != count_before + 1) begin
      $error("expected one set received, got %0d", received - count_before);
      errors++;
    end
    if (!status_whole(word_out) || word_out[69] !== 1'b0 || word_out[15:0] == 16'd0) begin
      $error("status read back wrong: %h", word_out);
      errors++;
    end
    update();
    settle();
    check_cfg(cfg_b, "second update");

    // an update during a transfer is dropped, and the next update reports it
    cfg_c = random_cfg();
    count_before = received;
    exchange({10'd0, cfg_c}, word_out);
    update();
    update();
    exchange({10'd0, cfg_c}, word_out);
    check_cfg(cfg_c, "update during transfer");
    if (received != count_before + 1) begin
      $error("dropped update delivered");
      errors++;
    end
    if (word_out[69] !== 1'b0) begin
      $error("upd_lost set before the drop was read");
      errors++;
    end
    update();
    exchange({10'd0, cfg_c}, word_out);
    if (word_out[69] !== 1'b1 || !status_whole(word_out)) begin
      $error("upd_lost not reported: %h", word_out);
      errors++;
    end
    update();
    exchange({10'd0, cfg_c}, word_out);
    if (word_out[69] !== 1'b0) begin
      $error("upd_lost not cleared by the next update");
      errors++;
    end
    update();
    settle();

    // ring reset at every point of a configuration transfer
    delivered_runs = 0;
    dropped_runs = 0;
    // offsets count from the ring_clk edge that takes the update
    for (int offset = -12; offset < 240; offset += 3) begin
      logic req_at_reset;
      logic ack_at_reset;
      cfg_a = random_cfg();
      cfg_b = random_cfg();
      apply(cfg_a);
      exchange({10'd0, cfg_b}, word_out);
      count_before = received;
      req_seen = 1'b0;
      ack_seen = 1'b0;
      ring_upd = 1'b1;
      fork
        begin
          @(posedge ring_clk);
          #1 ring_upd = 1'b0;
        end
      join_none
      #(20.0 + offset);
      req_at_reset = req_seen;
      ack_at_reset = ack_seen;
      ring_rst_port_n = 1'b0;
      #2 ring_upd = 1'b0;
      repeat (3) @(posedge ring_clk);
      #1 ring_rst_port_n = 1'b1;
      settle();
      if (cfg_pending === cfg_b)
        delivered_runs++;
      else
        dropped_runs++;
      if (cfg_pending !== cfg_a && cfg_pending !== cfg_b) begin
        $error("ring reset at +%0d ns: set not whole", offset);
        errors++;
      end
      if (!req_at_reset && !ack_at_reset && received != count_before) begin
        $error("ring reset at +%0d ns before the request: set delivered", offset);
        errors++;
      end
      if (ack_at_reset && cfg_pending !== cfg_b) begin
        $error("ring reset at +%0d ns after the acknowledge: set lost", offset);
        errors++;
      end
      if (received - count_before > 1) begin
        $error("ring reset at +%0d ns: set delivered twice", offset);
        errors++;
      end
      apply(random_cfg());
    end
    $display("ring reset sweep: %0d delivered, %0d not delivered", delivered_runs, dropped_runs);
    if (delivered_runs == 0 || dropped_runs == 0) begin
      $error("ring reset sweep missed one of the outcomes");
      errors++;
    end

    // core reset at every point of a configuration transfer
    for (int offset = 0; offset < 240; offset += 3) begin
      logic req_at_reset;
      logic ack_at_reset;
      cfg_a = random_cfg();
      cfg_b = random_cfg();
      apply(cfg_a);
      exchange({10'd0, cfg_b}, word_out);
      update();
      #(offset * 1.0);
      req_at_reset = dut.u_cfg.src_req;
      ack_at_reset = dut.u_cfg.dst_ack;
      rst_port_n = 1'b0;
      repeat (3) @(posedge clk);
      #1 rst_port_n = 1'b1;
      settle();
      if (req_at_reset && !ack_at_reset && cfg_pending !== cfg_b) begin
        $error("core reset at +%0d ns with the request high: set not delivered after it", offset);
        errors++;
      end
      if (cfg_pending !== cfg_b && cfg_pending !== CFG_RESET) begin
        $error("core reset at +%0d ns: cfg_pending neither the set nor the reset values", offset);
        errors++;
      end
    end

    // core reset against the status crossing, at every phase of ring_clk
    for (int offset = 0; offset < 400; offset += 7) begin
      #(offset * 1.0);
      rst_port_n = 1'b0;
      repeat (3) @(posedge clk);
      #0.5 rst_port_n = 1'b1;
      repeat (20) @(posedge ring_clk);
    end

    // ring reset against the status crossing
    for (int offset = 0; offset < 400; offset += 7) begin
      #(offset * 1.0);
      ring_rst_port_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #0.5 ring_rst_port_n = 1'b1;
      repeat (20) @(posedge ring_clk);
    end

    // both crossings still work
    settle();
    cfg_a = random_cfg();
    apply(cfg_a);
    update();
    exchange({10'd0, cfg_a}, word_out);
    if (!status_whole(word_out) || word_out[15:0] == 16'd0) begin
      $error("status after the reset sweeps wrong: %h", word_out);
      errors++;
    end

    if (errors == 0)
      $display("UNIT PASS xse_ring");
    else
      $fatal(1, "UNIT FAIL xse_ring: %0d errors", errors);
    $finish;
  end

endmodule
