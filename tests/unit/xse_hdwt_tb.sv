module xse_hdwt_tb;
  import xse_pkg::*;

  localparam int STRESS_PRC = 7;
  localparam int MAX_PRC = 16;
  localparam int MAX_WORDS = 1 << 17;
  localparam int LIMIT_MARGIN = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        halt = 1'b0;
  logic        flush = 1'b0;
  logic        busy;

  logic        ln_valid = 1'b0;
  logic        ln_ready;
  logic [11:0] ln_data0 = '0;
  logic [11:0] ln_data1 = '0;
  logic        ln_first = 1'b0;
  logic        ln_last = 1'b0;
  logic        ln_chroma = 1'b0;
  prc_t        ln_prc = '0;

  logic [1:0]  co_valid;
  logic        co_ready = 1'b0;
  logic [11:0] co_data0;
  logic [11:0] co_data1;
  logic [4:0]  co_band0;
  logic [4:0]  co_band1;
  logic [9:0]  co_pos0;
  logic [9:0]  co_pos1;
  logic        co_start;
  logic        co_end;
  prc_t        co_prc;

  xse_hdwt dut (.*);

  always #4 clk = ~clk;

  // expected coefficients and descriptors
  logic [31:0] vectors [MAX_WORDS];
  int   num_prc = 0;
  int   widths [MAX_PRC];
  int   expect_band [MAX_PRC][NUM_BANDS][$];
  prc_t sent_prc [MAX_PRC];
  int   errors = 0;
  int   checked = 0;
  int   cycle = 0;
  int   take_cycle [MAX_PRC];
  int   end_cycle [MAX_PRC];
  int   prc_out = 0;
  bit   open = 1'b0;
  bit   sender_done = 1'b0;
  int   next_pos [NUM_BANDS];
  bit   wrong_expectation = 1'b0;
  bit   aborting = 1'b0;
  int   stall_left = 0;

  int   held_in = 0;
  int   held_out = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ln_valid && !ln_ready) begin
      held_in <= held_in + 1;
    end
    if (co_valid != 2'b00 && !co_ready) begin
      held_out <= held_out + 1;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d precinct %0d: %s", cycle, prc_out, what);
    end
  endtask

  // reference lifting on integers
  task automatic lift(input int x[$], output int s[$], output int d[$]);
    int n = x.size();
    s = {};
    d = {};
    for (int i = 0; i < n / 2; i++) begin
      int right = (2 * i + 2 < n) ? x[2 * i + 2] : x[n - 2];
      d.push_back(x[2 * i + 1] - ((x[2 * i] + right) >>> 1));
    end
    for (int i = 0; i < n / 2; i++) begin
      int left = (i > 0) ? d[i - 1] : d[0];
      s.push_back(x[2 * i] + ((left + d[i] + 2) >>> 2));
    end
  endtask

  task automatic in_range(input int values[$], input string what);
    foreach (values[i]) begin
      if (values[i] < -2048 || values[i] > 2047) begin
        $fatal(1, "testbench row leaves 12 bits in %s", what);
      end
    end
  endtask

  task automatic reference(input int p, input int row[$], input int levels, input int low_band);
    int x[$];
    int s[$];
    int d[$];
    x = row;
    for (int k = 1; k <= levels; k++) begin
      lift(x, s, d);
      in_range(s, "low pass");
      in_range(d, "high pass");
      if (d != expect_band[p][low_band + levels + 1 - k]) begin
        $fatal(1, "model and testbench reference differ in band %0d", low_band + levels + 1 - k);
      end
      x = s;
    end
    if (x != expect_band[p][low_band]) begin
      $fatal(1, "model and testbench reference differ in band %0d", low_band);
    end
  endtask

  // vector file
  int read_at = 1;

  task automatic read_values(input int count, output int values[$]);
    values = {};
    for (int i = 0; i < count; i++) begin
      values.push_back(int'(vectors[read_at]));
      read_at++;
    end
  endtask

  function automatic int band_size(input int w, input int band);
    int luma [8] = '{32, 32, 16, 8, 4, 2, 2, 2};
    int chroma [6] = '{64, 64, 32, 16, 8, 4};
    if (band < 8) begin
      return w / luma[band];
    end
    return w / chroma[(band - 8) % 6];
  endfunction

  // lane driver
  function automatic bit stressed(input int p);
    return p < STRESS_PRC || p >= num_prc;
  endfunction

  task automatic send_rows(input int p, input int row0[$], input int row1[$], input bit chroma,
                           input int stop = -1);
    for (int i = 0; i < row0.size() && i != stop; i++) begin
      if (stressed(p) && $urandom_range(99) < 25) begin
        repeat ($urandom_range(1, 4)) begin
          @(negedge clk);
          ln_valid = 1'b0;
        end
      end
      do begin
        @(negedge clk);
        ln_valid = 1'b1;
        ln_data0 = 12'(row0[i]);
        ln_data1 = 12'(row1[i]);
        ln_first = (i == 0);
        ln_last = (i == row0.size() - 1);
        ln_chroma = chroma;
        ln_prc = (i == 0 && !chroma) ? sent_prc[p] : 'x;
      end while (!ln_ready);
      if (i == 0 && !chroma) begin
        take_cycle[p] = cycle;
      end
    end
  endtask

  initial begin : sender
    int luma[$];
    int high[$];
    int blue[$];
    int red[$];
    string path;
    int seed;
    seed = 7;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    num_prc = int'(vectors[0]);
    if (num_prc < STRESS_PRC + 2 || num_prc >= MAX_PRC) begin
      $fatal(1, "vector file holds %0d precincts", num_prc);
    end
    wrong_expectation = $test$plusargs("wrong");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int p = 0; p < num_prc; p++) begin
      automatic int w = int'(vectors[read_at]);
      logic [127:0] noise;
      prc_t prc;
      read_at++;
      widths[p] = w;
      noise = {$urandom(), $urandom(), $urandom(), $urandom()};
      prc = noise[$bits(prc_t)-1:0];
      prc.index = 10'(p);
      prc.cfg.width64 = 5'(w / 64);
      sent_prc[p] = prc;

      read_values(w, luma);
      read_values(w, high);
      read_values(w / 2, blue);
      read_values(w / 2, red);
      for (int b = 0; b < NUM_BANDS; b++) begin
        int band[$];
        read_values(band_size(w, b), band);
        expect_band[p][b] = band;
      end
      reference(p, luma, 5, 0);
      reference(p, high, 1, 6);
      reference(p, blue, 5, 8);
      reference(p, red, 5, 14);
      if (wrong_expectation && p == 1) begin
        int band[$];
        band = expect_band[p][3];
        band[5] = band[5] + 1;
        expect_band[p][3] = band;
      end

      send_rows(p, luma, high, 1'b0);
      send_rows(p, blue, red, 1'b1);
    end

    // abort a precinct part way, then send it again whole
    wait (prc_out == num_prc);
    @(negedge clk);
    aborting = 1'b1;
    sent_prc[num_prc] = sent_prc[0];
    sent_prc[num_prc].index = 10'(num_prc);
    for (int b = 0; b < NUM_BANDS; b++) begin
      expect_band[num_prc][b] = expect_band[0][b];
    end
    read_at = 2;
    read_values(widths[0], luma);
    read_values(widths[0], high);
    read_values(widths[0] / 2, blue);
    read_values(widths[0] / 2, red);
    send_rows(num_prc, luma, high, 1'b0);
    send_rows(num_prc, blue, red, 1'b1, widths[0] / 4);
    @(negedge clk);
    ln_valid = 1'b0;
    halt = 1'b1;
    repeat (3) @(negedge clk);
    if (!busy) begin
      fail("nothing in flight before the flush");
    end
    if (ln_ready) begin
      fail("ln_ready while halted");
    end
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    if (busy || co_valid != 2'b00 || co_start || co_end || ln_ready) begin
      fail("state left after flush");
    end
    @(negedge clk);
    halt = 1'b0;
    aborting = 1'b0;
    open = 1'b0;
    send_rows(num_prc, luma, high, 1'b0);
    send_rows(num_prc, blue, red, 1'b1);

    @(negedge clk);
    ln_valid = 1'b0;
    sender_done = 1'b1;
  end

  // output checks
  function automatic bit lane_band(input int lane, input int band);
    if (lane == 0) begin
      return (band <= 5) || (band >= 8 && band <= 13);
    end
    return (band == 6) || (band == 7) || (band >= 14 && band <= 19);
  endfunction

  task automatic check_lane(input int lane, input logic [11:0] data, input logic [4:0] band, input logic [9:0] pos);
    int b = int'(band);
    if (!open) begin
      fail($sformatf("lane %0d coefficient outside a precinct", lane));
      return;
    end
    if (b >= NUM_BANDS || !lane_band(lane, b)) begin
      fail($sformatf("lane %0d band %0d", lane, b));
      return;
    end
    if (int'(pos) != next_pos[b]) begin
      fail($sformatf("band %0d index %0d, expected %0d", b, pos, next_pos[b]));
    end
    if (next_pos[b] >= expect_band[prc_out][b].size()) begin
      fail($sformatf("band %0d has more than %0d coefficients", b, expect_band[prc_out][b].size()));
    end else if (int'($signed(data)) != expect_band[prc_out][b][next_pos[b]]) begin
      fail($sformatf("band %0d index %0d is %0d, expected %0d", b, next_pos[b], $signed(data),
                     expect_band[prc_out][b][next_pos[b]]));
    end
    next_pos[b]++;
    checked++;
  endtask

  logic [1:0]  held_valid = '0;
  logic [11:0] held_data0;
  logic [11:0] held_data1;

  task automatic check_outputs();
    if (held_valid[0] && (!co_valid[0] || co_data0 != held_data0)) begin
      fail("lane 0 dropped a coefficient before it was taken");
    end
    if (held_valid[1] && (!co_valid[1] || co_data1 != held_data1)) begin
      fail("lane 1 dropped a coefficient before it was taken");
    end
    held_valid = co_ready ? 2'b00 : co_valid;
    held_data0 = co_data0;
    held_data1 = co_data1;

    if ((co_start || co_end) && co_valid != 2'b00) begin
      fail("start or end with a coefficient");
    end
    if (co_start && co_end) begin
      fail("start and end together");
    end

    if (co_ready && co_start) begin
      if (open) begin
        fail("start inside a precinct");
      end
      if (prc_out > num_prc) begin
        fail("start of a precinct that was never sent");
      end else if (co_prc !== sent_prc[prc_out]) begin
        fail("descriptor differs");
      end
      open = 1'b1;
      foreach (next_pos[b]) begin
        next_pos[b] = 0;
      end
    end

    if (co_ready && co_valid[0]) begin
      check_lane(0, co_data0, co_band0, co_pos0);
    end
    if (co_ready && co_valid[1]) begin
      check_lane(1, co_data1, co_band1, co_pos1);
    end

    if (co_ready && co_end) begin
      if (!open) begin
        fail("end outside a precinct");
      end else begin
        for (int b = 0; b < NUM_BANDS; b++) begin
          if (next_pos[b] != expect_band[prc_out][b].size()) begin
            fail($sformatf("band %0d ended at %0d of %0d", b, next_pos[b], expect_band[prc_out][b].size()));
          end
        end
      end
      end_cycle[prc_out] = cycle;
      open = 1'b0;
      prc_out++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      if (stall_left > 0) begin
        stall_left--;
        co_ready = 1'b0;
      end else if (stressed(prc_out) || aborting) begin
        co_ready = ($urandom_range(99) < 65);
        if ($urandom_range(999) < 2) begin
          stall_left = $urandom_range(300, 50);
        end
      end else begin
        co_ready = 1'b1;
      end

      if (aborting) begin
        held_valid = '0;
      end else begin
        check_outputs();
      end
    end
  end

  // throughput, lengths and verdict
  initial begin : verdict
    fork
      wait (prc_out == num_prc + 1 && sender_done);
      begin
        repeat (200000) @(posedge clk);
        fail($sformatf("timeout with %0d precincts out", prc_out));
      end
    join_any
    repeat (50) @(negedge clk);
    if (busy) begin
      fail("busy after the last precinct");
    end
    if (co_valid != 2'b00 || co_start || co_end) begin
      fail("output after the last precinct");
    end

    for (int p = STRESS_PRC; p < num_prc; p++) begin
      automatic int w = widths[p];
      automatic int through = end_cycle[p] - take_cycle[p] + 1;
      automatic int limit = 3 * w / 2 + LIMIT_MARGIN;
      automatic int extra = through - 3 * w / 2;
      $display("precinct %0d W %0d: %0d cycles from first sample to end (1.5W + %0d)", p, w, through, extra);
      if (through > limit) begin
        fail($sformatf("precinct %0d took %0d cycles, limit %0d", p, through, limit));
      end
      if (p > STRESS_PRC && widths[p - 1] == w) begin
        automatic int period = take_cycle[p] - take_cycle[p - 1];
        $display("precinct %0d W %0d: %0d cycles after the previous one (1.5W + %0d)", p, w, period,
                 period - 3 * w / 2);
        if (period > limit) begin
          fail($sformatf("precinct %0d period %0d, limit %0d", p, period, limit));
        end
      end
    end

    $display("%0d precincts, %0d coefficients checked, input held %0d cycles, output held %0d cycles",
             prc_out, checked, held_in, held_out);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "xse_hdwt unit test failed");
    end
    $finish;
  end

endmodule
