`timescale 1ns / 1ps

module xse_dquant_tb;
  import xse_pkg::*;

  localparam int MAX_GROUPS = 1442;
  localparam int MAX_WORDS = 1083;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic halt = 1'b0;
  logic flush = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // coefficient source
  logic [1:0]  co_valid = '0;
  logic        co_ready;
  logic [11:0] co_data0 = '0;
  logic [11:0] co_data1 = '0;
  logic [4:0]  co_band0 = '0;
  logic [4:0]  co_band1 = '0;
  logic [9:0]  co_pos0 = '0;
  logic [9:0]  co_pos1 = '0;
  logic        co_start = 1'b0;
  logic        co_end = 1'b0;
  prc_t        co_prc = '0;

  logic        rbq_req;
  logic        rbq_gnt;
  logic        rbq_half;
  logic [10:0] rbq_addr;
  logic [63:0] rbq_rdata;
  logic        rbq_rvalid;

  logic        cw_en;
  logic        cw_half;
  logic [10:0] cw_addr;
  logic [63:0] cw_data;
  logic        cr_en = 1'b0;
  logic        cr_half = 1'b0;
  logic [10:0] cr_addr = '0;
  logic [63:0] cr_data;
  logic        cr_valid;

  logic        hu_half;
  logic        hu_rd_en;
  logic [7:0]  hu_rd_addr;
  logic [31:0] hu_rd_data;
  logic        hu_wr_en;
  logic [7:0]  hu_wr_addr;
  logic [31:0] hu_wr_data;
  logic        hs_half = 1'b0;
  logic        hs_rd_en = 1'b0;
  logic [7:0]  hs_rd_addr = '0;
  logic [31:0] hs_rd_data;
  logic        hs_clr_en = 1'b0;
  logic [7:0]  hs_clr_addr = '0;

  logic        qz_done;
  prc_t        qz_prc;
  logic        dquant_busy;
  logic        cbuf_busy;
  logic        hbuf_busy;
  logic        cbuf_mem_en;
  logic        hbuf_mem_en;

  logic [5:0][63:0] cbuf_bist_dout;
  logic [1:0][31:0] hbuf_bist_a_dout;
  logic [1:0][31:0] hbuf_bist_b_dout;

  xse_dquant dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .halt       (halt),
    .flush      (flush),
    .busy       (dquant_busy),
    .co_valid   (co_valid),
    .co_ready   (co_ready),
    .co_data0   (co_data0),
    .co_data1   (co_data1),
    .co_band0   (co_band0),
    .co_band1   (co_band1),
    .co_pos0    (co_pos0),
    .co_pos1    (co_pos1),
    .co_start   (co_start),
    .co_end     (co_end),
    .co_prc     (co_prc),
    .rbq_req    (rbq_req),
    .rbq_gnt    (rbq_gnt),
    .rbq_half   (rbq_half),
    .rbq_addr   (rbq_addr),
    .rbq_rdata  (rbq_rdata),
    .rbq_rvalid (rbq_rvalid),
    .cw_en      (cw_en),
    .cw_half    (cw_half),
    .cw_addr    (cw_addr),
    .cw_data    (cw_data),
    .hu_half    (hu_half),
    .hu_rd_en   (hu_rd_en),
    .hu_rd_addr (hu_rd_addr),
    .hu_rd_data (hu_rd_data),
    .hu_wr_en   (hu_wr_en),
    .hu_wr_addr (hu_wr_addr),
    .hu_wr_data (hu_wr_data),
    .qz_done    (qz_done),
    .qz_prc     (qz_prc)
  );

  xse_cbuf u_cbuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .halt      (halt),
    .flush     (flush),
    .busy      (cbuf_busy),
    .cw_en     (cw_en),
    .cw_half   (cw_half),
    .cw_addr   (cw_addr),
    .cw_data   (cw_data),
    .cr_en     (cr_en),
    .cr_half   (cr_half),
    .cr_addr   (cr_addr),
    .cr_data   (cr_data),
    .cr_valid  (cr_valid),
    .mem_clk   (clk),
    .mem_en    (cbuf_mem_en),
    .scan_mode (1'b0),
    .bist_clk  (1'b0),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_ren  (1'b0),
    .bist_addr (9'd0),
    .bist_din  (64'd0),
    .bist_dout (cbuf_bist_dout)
  );

  xse_hbuf u_hbuf (
    .clk         (clk),
    .rst_n       (rst_n),
    .halt        (halt),
    .flush       (flush),
    .busy        (hbuf_busy),
    .hu_half     (hu_half),
    .hu_rd_en    (hu_rd_en),
    .hu_rd_addr  (hu_rd_addr),
    .hu_rd_data  (hu_rd_data),
    .hu_wr_en    (hu_wr_en),
    .hu_wr_addr  (hu_wr_addr),
    .hu_wr_data  (hu_wr_data),
    .hs_half     (hs_half),
    .hs_rd_en    (hs_rd_en),
    .hs_rd_addr  (hs_rd_addr),
    .hs_rd_data  (hs_rd_data),
    .hs_clr_en   (hs_clr_en),
    .hs_clr_addr (hs_clr_addr),
    .mem_clk     (clk),
    .mem_en      (hbuf_mem_en),
    .scan_mode   (1'b0),
    .bist_clk    (1'b0),
    .bist_en     (1'b0),
    .bist_a_men  (1'b0),
    .bist_a_wen  (1'b0),
    .bist_a_ren  (1'b0),
    .bist_a_addr (8'd0),
    .bist_a_din  (32'd0),
    .bist_a_dout (hbuf_bist_a_dout),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_b_addr (8'd0),
    .bist_b_din  (32'd0),
    .bist_b_dout (hbuf_bist_b_dout)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // band table and expectations
  function automatic int band_length(input int width, input int band);
    int luma [8] = '{32, 32, 16, 8, 4, 2, 2, 2};
    int chroma [6] = '{64, 64, 32, 16, 8, 4};
    if (band < 8) begin
      return width / luma[band];
    end
    return width / chroma[(band - 8) % 6];
  endfunction

  function automatic int band_level(input int band);
    int levels [20] = '{5, 5, 4, 3, 2, 1, 1, 1, 5, 5, 4, 3, 2, 1, 5, 5, 4, 3, 2, 1};
    return levels[band];
  endfunction

  function automatic int band_base(input int width, input int band);
    int base = 0;
    for (int b = 0; b < band; b++) begin
      base += (band_length(width, b) + 3) / 4;
    end
    return base;
  endfunction

  function automatic logic [3:0] bits_of(input logic signed [11:0] v [4]);
    int most = 0;
    for (int k = 0; k < 4; k++) begin
      int m = (v[k] < 0) ? -int'(v[k]) : int'(v[k]);
      int n = 0;
      while (m > 0) begin
        n++;
        m = m >> 1;
      end
      if (n > most) begin
        most = n;
      end
    end
    return 4'(most);
  endfunction

  // current test
  int          width;
  int          groups;
  int          words;
  logic        test_half;
  logic        test_intra;
  int          valid_percent;
  int          refuse_percent;
  int          random_order;
  string       test_name;

  logic signed [11:0] coef [MAX_GROUPS * 4];
  logic [63:0]        ref_words [2][2048];
  logic [63:0]        exp_group [2][MAX_GROUPS];
  logic [31:0]        exp_hist [2][160];
  int                 exp_groups [2];
  logic               exp_intra [2];
  logic [63:0]        model_group [MAX_GROUPS];
  logic [31:0]        model_hist [160];
  logic [11:0]        file_coef [MAX_GROUPS * 4];
  logic [63:0]        file_ref [MAX_WORDS];

  // expectation from the coefficients and the reference of the current test
  task automatic expect_precinct();
    int          hist [640];
    int          h;
    h = int'(test_half);
    for (int i = 0; i < 640; i++) begin
      hist[i] = 0;
    end
    for (int a = 0; a < groups; a++) begin
      logic signed [11:0] c [4];
      logic signed [11:0] e [4];
      logic [3:0]         gi;
      logic [3:0]         gd;
      int                 band;
      band = 0;
      while (band < 19 && a >= band_base(width, band + 1)) begin
        band++;
      end
      for (int k = 0; k < 4; k++) begin
        int v = 4 * a + k;
        logic [191:0] block;
        logic signed [11:0] r;
        int d;
        block = {ref_words[h][3 * (v / 16) + 2], ref_words[h][3 * (v / 16) + 1], ref_words[h][3 * (v / 16)]};
        r = test_intra ? 12'sd0 : block[12 * (v % 16) +: 12];
        c[k] = coef[v];
        d = int'(c[k]) - int'(r);
        if (d > 2047) begin
          d = 2047;
        end
        if (d < -2048) begin
          d = -2048;
        end
        e[k] = 12'(d);
      end
      gi = bits_of(c);
      gd = bits_of(e);
      exp_group[h][a] = {8'd0, gd, gi, c[3], c[2], c[1], c[0]};
      hist[16 * band + int'(gi)]++;
      hist[320 + 16 * band + int'(gd)]++;
    end
    for (int w = 0; w < 160; w++) begin
      exp_hist[h][w] = {8'(hist[4 * w + 3]), 8'(hist[4 * w + 2]), 8'(hist[4 * w + 1]), 8'(hist[4 * w])};
    end
    exp_groups[h] = groups;
    exp_intra[h] = test_intra;
  endtask

  task automatic setup(input string name, input int width64, input logic half, input logic intra);
    test_name = name;
    width = 64 * width64;
    groups = band_base(width, 20);
    words = 3 * ((groups + 3) / 4);
    test_half = half;
    test_intra = intra;
    for (int v = 0; v < 4 * groups; v++) begin
      coef[v] = '0;
    end
  endtask

  // coefficients of a model precinct, in band order, and its reference
  task automatic load_model(input string dir, input string name);
    int v = 0;
    $readmemh({dir, "/", name, ".coef"}, file_coef);
    $readmemh({dir, "/", name, ".groups"}, model_group);
    $readmemh({dir, "/", name, ".hist"}, model_hist);
    $readmemh({dir, "/", name, ".ref"}, file_ref, 0, words - 1);
    for (int w = 0; w < words; w++) begin
      ref_words[int'(test_half)][w] = file_ref[w];
    end
    for (int b = 0; b < 20; b++) begin
      int base = 4 * band_base(width, b);
      for (int i = 0; i < band_length(width, b); i++) begin
        coef[base + i] = file_coef[v];
        v++;
      end
    end
  endtask

  task automatic check_against_model();
    int h = int'(test_half);
    for (int a = 0; a < groups; a++) begin
      if (exp_group[h][a] !== model_group[a]) begin
        fail($sformatf("%s: testbench group %0d %h, model %h", test_name, a, exp_group[h][a], model_group[a]));
      end
    end
    for (int w = 0; w < 160; w++) begin
      if (exp_hist[h][w] !== model_hist[w]) begin
        fail($sformatf("%s: testbench histogram word %0d %h, model %h", test_name, w, exp_hist[h][w], model_hist[w]));
      end
    end
  endtask

  task automatic random_coefficients(input int span);
    for (int b = 0; b < 20; b++) begin
      int base = 4 * band_base(width, b);
      for (int i = 0; i < band_length(width, b); i++) begin
        if (span >= 2048) begin
          coef[base + i] = 12'($urandom);
        end else begin
          coef[base + i] = 12'(int'($urandom_range(2 * span)) - span);
        end
      end
    end
  endtask

  task automatic random_reference();
    for (int w = 0; w < words; w++) begin
      ref_words[int'(test_half)][w] = {$urandom, $urandom};
    end
  endtask

  task automatic zero_reference();
    for (int w = 0; w < words; w++) begin
      ref_words[int'(test_half)][w] = '0;
    end
  endtask

  // lane order, lifting-like or random within a row
  int lane_band [2][$];
  int lane_pos [2][$];

  task automatic order_row(input int lane, input int first, input int last, input int span);
    int left [20];
    int done [20];
    int total = 0;
    for (int b = first; b <= last; b++) begin
      left[b] = band_length(width, b);
      done[b] = 0;
      total += left[b];
    end
    if (random_order != 0) begin
      while (total > 0) begin
        int b;
        do begin
          b = first + int'($urandom_range(last - first));
        end while (done[b] == left[b]);
        lane_band[lane].push_back(b);
        lane_pos[lane].push_back(done[b]);
        done[b]++;
        total--;
      end
    end else begin
      for (int t = 1; t <= span; t++) begin
        for (int b = last; b >= first; b--) begin
          int step = 1 << band_level(b);
          if (t % step == 0 && t / step <= left[b]) begin
            lane_band[lane].push_back(b);
            lane_pos[lane].push_back(t / step - 1);
          end
        end
      end
    end
  endtask

  prc_t sent_prc;
  int   start_cycle;
  int   end_cycle;
  int   done_cycle;
  int   done_count = 0;
  int   last_hist_write = 0;
  int   last_cb_write = 0;
  logic after_done = 1'b0;
  int   cb_writes [MAX_GROUPS];

  task automatic feed();
    int index [2] = '{0, 0};
    int count [2];
    lane_band[0].delete();
    lane_band[1].delete();
    lane_pos[0].delete();
    lane_pos[1].delete();
    order_row(0, 0, 5, width);
    order_row(0, 8, 13, width / 2);
    order_row(1, 6, 7, width);
    order_row(1, 14, 19, width / 2);
    count[0] = lane_band[0].size();
    count[1] = lane_band[1].size();
    for (int a = 0; a < groups; a++) begin
      cb_writes[a] = 0;
    end

    sent_prc = '0;
    sent_prc.index = 10'($urandom_range(539));
    sent_prc.half = test_half;
    sent_prc.force_intra = test_intra;
    sent_prc.cfg.width64 = 5'(width / 64);
    sent_prc.cfg.budget = 16'($urandom);
    @(negedge clk);
    co_prc = sent_prc;
    co_start = 1'b1;
    while (!co_ready) begin
      @(negedge clk);
    end
    start_cycle = cycle;
    after_done = 1'b0;
    @(negedge clk);
    co_start = 1'b0;

    while (index[0] < count[0] || index[1] < count[1]) begin
      logic [1:0] valid;
      for (int lane = 0; lane < 2; lane++) begin
        valid[lane] = (index[lane] < count[lane]) && (int'($urandom_range(99)) < valid_percent);
      end
      co_valid = valid;
      if (index[0] < count[0]) begin
        co_band0 = 5'(lane_band[0][index[0]]);
        co_pos0 = 10'(lane_pos[0][index[0]]);
        co_data0 = coef[4 * band_base(width, lane_band[0][index[0]]) + lane_pos[0][index[0]]];
      end
      if (index[1] < count[1]) begin
        co_band1 = 5'(lane_band[1][index[1]]);
        co_pos1 = 10'(lane_pos[1][index[1]]);
        co_data1 = coef[4 * band_base(width, lane_band[1][index[1]]) + lane_pos[1][index[1]]];
      end
      if (co_ready) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (valid[lane]) begin
            index[lane]++;
          end
        end
      end
      @(negedge clk);
    end
    co_valid = '0;

    co_end = 1'b1;
    while (!co_ready) begin
      @(negedge clk);
    end
    end_cycle = cycle;
    @(negedge clk);
    co_end = 1'b0;
  endtask

  task automatic wait_done();
    while (done_count == 0) begin
      @(negedge clk);
    end
    done_count = 0;
    if (done_cycle - end_cycle > 64) begin
      fail($sformatf("%s: qz_done %0d cycles after co_end", test_name, done_cycle - end_cycle));
    end
    for (int a = 0; a < groups; a++) begin
      if (cb_writes[a] != 1) begin
        fail($sformatf("%s: group %0d written %0d times", test_name, a, cb_writes[a]));
      end
    end
    $display("%-12s W %4d  %4d groups  co_start to qz_done %5d cycles, co_end to qz_done %2d",
             test_name, width, groups, done_cycle - start_cycle, done_cycle - end_cycle);
  endtask

  // reference buffer port
  int          refuse_draw;
  logic [2:0]  rb_valid = '0;
  logic [10:0] rb_addr [3];
  logic        rb_half [3];

  always @(negedge clk) begin
    refuse_draw <= int'($urandom_range(99));
  end

  assign rbq_gnt = ~((rbq_addr >= 11'd1024) & (refuse_draw < refuse_percent));

  always @(posedge clk) begin
    rb_valid <= {rb_valid[1:0], rbq_req & rbq_gnt};
    rb_addr[0] <= rbq_addr;
    rb_addr[1] <= rb_addr[0];
    rb_half[0] <= rbq_half;
    rb_half[1] <= rb_half[0];
    if (rbq_req) begin
      if (rbq_half != test_half || int'(rbq_addr) >= words) begin
        fail($sformatf("%s: reference request half %0d word %0d", test_name, rbq_half, rbq_addr));
      end
      if (test_intra) begin
        fail($sformatf("%s: reference request on a forced intra precinct", test_name));
      end
    end
  end

  assign rbq_rvalid = rb_valid[2];

  always @(posedge clk) begin
    rbq_rdata <= rb_valid[1] ? ref_words[int'(rb_half[1])][rb_addr[1]] : {$urandom, $urandom};
  end

  // write and done monitor
  int forward_count [4] = '{0, 0, 0, 0};
  int read_suppressed = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cw_en) begin
        last_cb_write = cycle;
        if (cw_half != test_half || int'(cw_addr) >= groups) begin
          fail($sformatf("%s: coefficient write half %0d group %0d", test_name, cw_half, cw_addr));
        end else begin
          cb_writes[cw_addr]++;
        end
      end
      if (hu_wr_en) begin
        last_hist_write = cycle;
        if (hu_half != test_half) begin
          fail($sformatf("%s: histogram write on half %0d", test_name, hu_half));
        end
      end
      if ((cw_en | hu_wr_en | hu_rd_en | rbq_req) & after_done) begin
        fail($sformatf("%s: access after qz_done", test_name));
      end
      if (qz_done) begin
        done_cycle = cycle;
        done_count++;
        after_done = 1'b1;
        if (done_count > 1) begin
          fail($sformatf("%s: second qz_done", test_name));
        end
        if (last_hist_write >= cycle || last_cb_write >= cycle) begin
          fail($sformatf("%s: qz_done before the last write", test_name));
        end
        if (qz_prc !== sent_prc) begin
          fail($sformatf("%s: qz_prc differs", test_name));
        end
      end
      if (dut.upd_valid) begin
        for (int s = 0; s < 4; s++) begin
          if (dut.select[s]) begin
            forward_count[s]++;
          end
        end
      end
    end
  end

  // read back one half through the coder and search ports, then clear it
  task automatic check_half(input logic half, input string name);
    int h = int'(half);
    int issued [MAX_GROUPS];
    int count = exp_groups[h];
    int bad = 0;
    for (int a = 0; a < MAX_GROUPS; a++) begin
      issued[a] = -100;
    end
    fork
      begin
        for (int a = 0; a < count; a++) begin
          @(negedge clk);
          cr_en = 1'b1;
          cr_half = half;
          cr_addr = 11'(a);
          issued[a] = cycle;
        end
        @(negedge clk);
        cr_en = 1'b0;
      end
      begin
        int got = 0;
        while (got < count) begin
          @(negedge clk);
          if (cr_valid) begin
            if (cycle != issued[got] + 3) begin
              fail($sformatf("%s: cr_valid %0d cycles after the read", name, cycle - issued[got]));
            end
            if (cr_data !== exp_group[h][got]) begin
              if (bad < 8) begin
                fail($sformatf("%s: group %0d is %h, expected %h", name, got, cr_data, exp_group[h][got]));
              end
              bad++;
            end
            got++;
          end
        end
      end
    join
    for (int a = 0; a < MAX_GROUPS; a++) begin
      issued[a] = -100;
    end
    fork
      begin
        for (int w = 0; w < 160; w++) begin
          @(negedge clk);
          hs_rd_en = 1'b1;
          hs_half = half;
          hs_rd_addr = 8'(w);
          issued[w] = cycle;
        end
        @(negedge clk);
        hs_rd_en = 1'b0;
      end
      begin
        for (int w = 0; w < 160; w++) begin
          int last = exp_intra[h] ? 80 : 160;
          do begin
            @(negedge clk);
          end while (cycle != issued[w] + 2);
          if (w < last && hs_rd_data !== exp_hist[h][w]) begin
            if (bad < 8) begin
              fail($sformatf("%s: histogram word %0d is %h, expected %h", name, w, hs_rd_data, exp_hist[h][w]));
            end
            bad++;
          end
        end
      end
    join
    clear_half(half);
    if (bad > 0) begin
      fail($sformatf("%s: %0d words differ", name, bad));
    end
  endtask

  task automatic clear_half(input logic half);
    for (int w = 0; w < 160; w++) begin
      @(negedge clk);
      hs_clr_en = 1'b1;
      hs_half = half;
      hs_clr_addr = 8'(w);
    end
    @(negedge clk);
    hs_clr_en = 1'b0;
  endtask

  // one precinct: feed it while the previous one is read back
  logic  pending = 1'b0;
  logic  pending_half;
  string pending_name;

  task automatic run_precinct();
    expect_precinct();
    if (pending) begin
      fork
        feed();
        check_half(pending_half, pending_name);
      join
    end else begin
      feed();
    end
    wait_done();
    pending = 1'b1;
    pending_half = test_half;
    pending_name = test_name;
  endtask

  string dir;

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    valid_percent = 100;
    refuse_percent = 0;
    random_order = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clear_half(1'b0);
    clear_half(1'b1);

    // model precincts
    setup("tiny", 1, 1'b0, 1'b0);
    load_model(dir, "tiny");
    expect_precinct();
    check_against_model();
    run_precinct();

    setup("small", 4, 1'b1, 1'b0);
    load_model(dir, "small");
    expect_precinct();
    check_against_model();
    valid_percent = 60;
    refuse_percent = 50;
    random_order = 1;
    run_precinct();

    setup("full", 30, 1'b0, 1'b0);
    load_model(dir, "full");
    expect_precinct();
    check_against_model();
    valid_percent = 100;
    refuse_percent = 30;
    random_order = 0;
    run_precinct();
    if (done_cycle - start_cycle > 2 * groups + 150) begin
      fail($sformatf("full: %0d cycles for %0d groups", done_cycle - start_cycle, groups));
    end

    // random references with refusals
    setup("full-ref", 30, 1'b1, 1'b0);
    load_model(dir, "full");
    random_reference();
    valid_percent = 80;
    refuse_percent = 60;
    random_order = 1;
    run_precinct();

    setup("full-intra", 30, 1'b0, 1'b1);
    load_model(dir, "full");
    random_reference();
    valid_percent = 100;
    refuse_percent = 0;
    random_order = 0;
    run_precinct();
    if (done_cycle - start_cycle > 2 * groups + 100) begin
      fail($sformatf("full-intra: %0d cycles for %0d groups", done_cycle - start_cycle, groups));
    end

    // same bins back to back
    setup("zero-64", 1, 1'b1, 1'b0);
    zero_reference();
    valid_percent = 100;
    random_order = 0;
    run_precinct();

    setup("small-256", 4, 1'b0, 1'b0);
    random_coefficients(2);
    random_reference();
    valid_percent = 100;
    refuse_percent = 20;
    random_order = 1;
    run_precinct();

    setup("small-1920", 30, 1'b1, 1'b0);
    random_coefficients(1);
    zero_reference();
    valid_percent = 90;
    refuse_percent = 40;
    random_order = 0;
    run_precinct();

    setup("wide-256", 4, 1'b0, 1'b0);
    random_coefficients(2048);
    random_reference();
    valid_percent = 50;
    refuse_percent = 50;
    random_order = 1;
    run_precinct();

    check_half(pending_half, pending_name);

    $display("histogram reads from the macro %0d, forwarded from the write register %0d, from the next two %0d and %0d",
             forward_count[0], forward_count[1], forward_count[2], forward_count[3]);
    if (forward_count[1] == 0 || forward_count[2] == 0 || forward_count[3] == 0) begin
      fail("some forwarding source was never used");
    end

    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "UNIT FAIL: timeout");
  end

endmodule
