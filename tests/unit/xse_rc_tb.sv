module xse_rc_tb;
  import xse_pkg::*;

  parameter int NUM_SETTINGS = 8;
  parameter int RANDOM_ITEMS = 120;

  localparam int PASSES = (16 + NUM_SETTINGS - 1) / NUM_SETTINGS;
  localparam int MAX_ITEMS = 1024;
  localparam int RECORD = 200;
  localparam int MODE_WORDS = 80;

  // qz_done to dec_valid: the passes of the search, the length pass and the
  // pipeline latency of each
  localparam int LATENCY_LIMIT = PASSES * 180 + 100;
  localparam int CLEAR_LIMIT = 2 * 160 + 10;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             halt = 1'b0;
  logic             flush = 1'b0;
  logic             busy;
  logic             qz_done = 1'b0;
  prc_t             qz_prc = '0;
  logic             hs_half;
  logic             hs_rd_en;
  logic [7:0]       hs_rd_addr;
  logic [31:0]      hs_rd_data;
  logic             hs_clr_en;
  logic [7:0]       hs_clr_addr;
  logic             dec_valid;
  logic             dec_ready = 1'b0;
  logic             dec_held = 1'b0;
  prc_t             dec_prc;
  logic [3:0]       dec_setting;
  logic             dec_diff;
  logic [3:0][12:0] dec_cbytes;
  logic [3:0][14:0] dec_dbytes;
  logic             dec_budget_err;
  logic [1:0]       hm_free;
  logic             hm_clear_req = 1'b0;
  logic             hm_clear_done;

  always #4 clk = ~clk;

  // root gate as at the top
  logic             rc_clk;

  xse_clkgate u_gate (
    .clk(clk),
    .en(busy | hm_clear_done | qz_done | hm_clear_req | halt | flush),
    .test_en(1'b0),
    .gclk(rc_clk)
  );

  xse_rc #(
    .NUM_SETTINGS(NUM_SETTINGS)
  ) dut (
    .clk(rc_clk),
    .rst_n(rst_n),
    .halt(halt),
    .flush(flush),
    .busy(busy),
    .qz_done(qz_done),
    .qz_prc(qz_prc),
    .hs_half(hs_half),
    .hs_rd_en(hs_rd_en),
    .hs_rd_addr(hs_rd_addr),
    .hs_rd_data(hs_rd_data),
    .hs_clr_en(hs_clr_en),
    .hs_clr_addr(hs_clr_addr),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_held(dec_held),
    .dec_prc(dec_prc),
    .dec_setting(dec_setting),
    .dec_diff(dec_diff),
    .dec_cbytes(dec_cbytes),
    .dec_dbytes(dec_dbytes),
    .dec_budget_err(dec_budget_err),
    .hm_free(hm_free),
    .hm_clear_req(hm_clear_req),
    .hm_clear_done(hm_clear_done)
  );

  int errors = 0;
  int cycle = 0;

  // listed misses (+misses=NAME,...)
  string misses = "";
  int    miss_count [string];

  function automatic bit listed(string name);
    for (int i = 0, j = 0; i <= misses.len(); i++) begin
      if (i == misses.len() || misses[i] == ",") begin
        if (i > j && misses.substr(j, i - 1) == name)
          return 1;
        j = i + 1;
      end
    end
    return 0;
  endfunction

  task automatic check_fail(string name, string what);
    if (listed(name)) begin
      if (!miss_count.exists(name)) begin
        miss_count[name] = 0;
        $display("MISS %s: %s", name, what);
      end
      miss_count[name]++;
    end else begin
      $error("%s", what);
      errors++;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // histogram macros: port A reads with data two cycles later, port B clears
  logic [31:0] hmem [2][256];
  logic [31:0] read_stage1;
  logic [31:0] read_stage2;
  logic        read_valid1 = 1'b0;
  logic        read_valid2 = 1'b0;

  always @(posedge clk) begin
    read_valid1 <= hs_rd_en;
    read_valid2 <= read_valid1;
    if (hs_rd_en)
      read_stage1 <= hmem[hs_half][hs_rd_addr];
    read_stage2 <= read_stage1;
    if (hs_clr_en)
      hmem[hs_half][hs_clr_addr] <= 32'd0;
  end

  // a slot without a read returns garbage, so a misaligned capture shows
  assign hs_rd_data = read_valid2 ? read_stage2 : 32'hA5C3_3C5A;

  // items
  logic [31:0] item_hist [MAX_ITEMS][160];
  prc_t        item_prc [MAX_ITEMS];
  int          item_setting [MAX_ITEMS];
  int          item_diff [MAX_ITEMS];
  int          item_err [MAX_ITEMS];
  int          item_cbytes [MAX_ITEMS][4];
  int          item_dbytes [MAX_ITEMS][4];
  int          item_qz_cycle [MAX_ITEMS];
  bit          item_timed [MAX_ITEMS];
  int          items = 0;

  int expected [$];
  int taken = 0;
  int checked_model = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  int clear_cycles = 0;

  function automatic int bin(int k, int mode, int band, int count);
    logic [31:0] word;
    word = item_hist[k][mode * MODE_WORDS + 4 * band + count / 4];
    return int'((word >> (8 * (count % 4))) & 32'hFF);
  endfunction

  function automatic int truncation(int k, int setting, int band);
    int t;
    t = setting + int'(item_prc[k].cfg.gain[3 * band +: 3]);
    return (t > 15) ? 15 : t;
  endfunction

  function automatic int packet_of(int band);
    return (band < 6) ? 0 : (band < 8) ? 1 : (band < 14) ? 2 : 3;
  endfunction

  // one loop over the 320 bins of a mode keeps the compiled bench small
  function automatic int cost_of(int k, int mode, int setting);
    int total;
    int t;
    int b;
    int g;
    total = 0;
    for (int i = 0; i < 320; i++) begin
      b = i / 16;
      g = i % 16;
      t = truncation(k, setting, b);
      total += bin(k, mode, b, g) * ((g > t) ? 5 * (g - t) + 5 : 1);
    end
    return total;
  endfunction

  // direct evaluation of the rate control rules
  task automatic reference(input int k);
    int chosen [2];
    int cost [2];
    bit fits [2];
    int budget;
    bit use_diff;
    int mode;
    int b;
    int g;
    int t;
    int n;
    int count_bits [4];
    int data_bits [4];
    int total;

    budget = int'(item_prc[k].cfg.budget);
    for (int m = 0; m < 2; m++) begin
      fits[m] = 1'b0;
      chosen[m] = 15;
      cost[m] = cost_of(k, m, 15);
      for (int s = 15; s >= 0; s--) begin
        total = cost_of(k, m, s);
        if (total + 264 <= 8 * budget) begin
          fits[m] = 1'b1;
          chosen[m] = s;
          cost[m] = total;
        end
      end
    end
    use_diff = !item_prc[k].force_intra && item_prc[k].cfg.diff_en &&
               ((chosen[1] < chosen[0]) || (chosen[1] == chosen[0] && cost[1] < cost[0]));
    mode = use_diff ? 1 : 0;
    item_setting[k] = chosen[mode];
    item_diff[k] = mode;
    item_err[k] = fits[mode] ? 0 : 1;
    for (int p = 0; p < 4; p++) begin
      count_bits[p] = 0;
      data_bits[p] = 0;
    end
    for (int i = 0; i < 320; i++) begin
      b = i / 16;
      g = i % 16;
      t = truncation(k, chosen[mode], b);
      n = (g > t) ? g - t : 0;
      count_bits[packet_of(b)] += bin(k, mode, b, g) * (n + 1);
      if (n > 0)
        data_bits[packet_of(b)] += bin(k, mode, b, g) * (4 * n + 4);
    end
    for (int p = 0; p < 4; p++) begin
      item_cbytes[k][p] = (count_bits[p] + 7) / 8;
      item_dbytes[k][p] = (data_bits[p] + 7) / 8;
    end
  endtask

  function automatic prc_t make_prc(int index, int budget, bit force_intra, bit diff_en);
    prc_t prc;
    prc = '0;
    prc.index = 10'(index);
    prc.half = index[0];
    prc.force_intra = force_intra;
    prc.cfg.enable = 1'b1;
    prc.cfg.diff_en = diff_en;
    prc.cfg.budget = 16'(budget);
    prc.cfg.width64 = 5'd30;
    prc.cfg.height = 11'd1080;
    return prc;
  endfunction

  // model dumps
  logic [31:0] dump_words [0:RECORD * 64];
  int dump_count = 0;

  task automatic load_dump(input int r);
    int k;
    int base;
    k = items;
    items++;
    base = 1 + r * RECORD;
    item_prc[k] = make_prc(k, int'(dump_words[base]), dump_words[base + 1][0], dump_words[base + 2][0]);
    for (int b = 0; b < 20; b++)
      item_prc[k].cfg.gain[3 * b +: 3] = dump_words[base + 3 + b][2:0];
    for (int w = 0; w < 160; w++)
      item_hist[k][w] = dump_words[base + 40 + w];
    reference(k);
    if (item_setting[k] != int'(dump_words[base + 23]) || item_diff[k] != int'(dump_words[base + 24]) ||
        item_err[k] != int'(dump_words[base + 25])) begin
      $error("record %0d: reference decision %0d/%0d/%0d, model %0d/%0d/%0d", r,
             item_setting[k], item_diff[k], item_err[k],
             dump_words[base + 23], dump_words[base + 24], dump_words[base + 25]);
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      if (item_cbytes[k][p] != int'(dump_words[base + 26 + p]) || item_dbytes[k][p] != int'(dump_words[base + 30 + p])) begin
        $error("record %0d packet %0d: reference lengths %0d/%0d, model %0d/%0d", r, p,
               item_cbytes[k][p], item_dbytes[k][p], dump_words[base + 26 + p], dump_words[base + 30 + p]);
        errors++;
      end
    end
    // the model's numbers are the expectation
    item_setting[k] = int'(dump_words[base + 23]);
    item_diff[k] = int'(dump_words[base + 24]);
    item_err[k] = int'(dump_words[base + 25]);
    for (int p = 0; p < 4; p++) begin
      item_cbytes[k][p] = int'(dump_words[base + 26 + p]);
      item_dbytes[k][p] = int'(dump_words[base + 30 + p]);
    end
    checked_model++;
  endtask

  // random histograms of a legal band layout
  function automatic int band_groups(int width, int band);
    int size;
    case (band)
      0, 1: size = width / 32;
      2: size = width / 16;
      3: size = width / 8;
      4: size = width / 4;
      5, 6, 7: size = width / 2;
      8, 9, 14, 15: size = width / 64;
      10, 16: size = width / 32;
      11, 17: size = width / 16;
      12, 18: size = width / 8;
      default: size = width / 4;
    endcase
    return (size + 3) / 4;
  endfunction

  task automatic add_group(input int k, input int mode, input int band, input int count);
    int w;
    w = mode * MODE_WORDS + 4 * band + count / 4;
    item_hist[k][w] = item_hist[k][w] + (32'd1 << (8 * (count % 4)));
  endtask

  task automatic make_random(input int index, input int kind);
    int k;
    int width;
    int top;
    int g;
    int target;
    int budget;
    int mode;
    bit force_intra;
    bit diff_en;
    k = items;
    items++;
    width = 64 * (1 + $urandom_range(29));
    if (kind == 1)
      width = 1920;
    for (int w = 0; w < 160; w++)
      item_hist[k][w] = '0;
    for (int b = 0; b < 20; b++) begin
      top = ($urandom_range(7) == 0) ? $urandom_range(15) : $urandom_range(12);
      for (int i = 0; i < band_groups(width, b); i++) begin
        g = $urandom_range(top);
        add_group(k, 0, b, g);
        if ($urandom_range(3) != 0)
          g = (g > 2) ? g - $urandom_range(2) : g;
        add_group(k, 1, b, g);
      end
    end
    // equal histograms make the tie rule visible
    if ($urandom_range(4) == 0) begin
      for (int w = 0; w < MODE_WORDS; w++)
        item_hist[k][MODE_WORDS + w] = item_hist[k][w];
    end
    force_intra = $urandom_range(4) == 0;
    diff_en = $urandom_range(9) != 0;
    item_prc[k] = make_prc(index, 0, force_intra, diff_en);
    for (int b = 0; b < 20; b++)
      item_prc[k].cfg.gain[3 * b +: 3] = ($urandom_range(1) == 0) ? 3'd0 : 3'($urandom_range(7));
    case ($urandom_range(9))
      0: budget = $urandom_range(40);
      1: budget = 16'hFFFF;
      2: budget = $urandom_range(16'hFFFF);
      default: begin
        mode = $urandom_range(1);
        target = cost_of(k, mode, $urandom_range(15));
        budget = (target + 264 + 7) / 8 + $urandom_range(2) - 1;
      end
    endcase
    if (budget < 0)
      budget = 0;
    item_prc[k].cfg.budget = 16'(budget);
    reference(k);
  endtask

  // quantizer: fills a free macro and reports the precinct. Like the
  // precinct control, it uses a half again only once the coder has taken the
  // decision of the precinct before on that half.
  bit quant_active = 1'b0;
  bit quant_half = 1'b0;
  bit half_coded [2] = '{1'b1, 1'b1};

  task automatic produce(input int k, input bit timed);
    int h;
    h = int'(item_prc[k].half);
    while (!hm_free[h] || !half_coded[h])
      @(negedge clk);
    @(negedge clk);
    for (int w = 0; w < 160; w++) begin
      if (hmem[h][w] != 32'd0) begin
        $error("item %0d: word %0d of macro %0d not clear", k, w, h);
        errors++;
        break;
      end
    end
    quant_active = 1'b1;
    quant_half = h[0];
    for (int w = 0; w < 160; w++) begin
      hmem[h][w] = item_hist[k][w];
      if ($urandom_range(3) == 0)
        @(negedge clk);
    end
    @(negedge clk);
    if (timed) begin
      while (busy)
        @(negedge clk);
    end
    item_timed[k] = timed;
    item_qz_cycle[k] = cycle;
    expected.push_back(k);
    half_coded[h] = 1'b0;
    qz_done = 1'b1;
    qz_prc = item_prc[k];
    @(negedge clk);
    qz_done = 1'b0;
    qz_prc = '0;
    quant_active = 1'b0;
  endtask

  // coder
  int coder_mode = 0;

  // mode 3 holds decisions back
  int  held_left = 0;
  bit  held_new = 1'b1;
  int  held_cycles = 0;

  always @(negedge clk) begin
    if (coder_mode == 3 && dec_valid && held_new) begin
      held_left = $urandom_range(1) ? 0 : $urandom_range(600, 20);
      held_new = 1'b0;
    end
    if (!dec_valid)
      held_new = 1'b1;
    dec_held <= dec_valid && held_left > 0;
    if (held_left > 0) begin
      held_left--;
      held_cycles++;
      dec_ready <= 1'b0;
    end else begin
      case (coder_mode)
        0: dec_ready <= 1'b1;
        1, 3: dec_ready <= $urandom_range(3) == 0;
        default: dec_ready <= $urandom_range(400) == 0;
      endcase
    end
  end

  logic             dec_valid_q = 1'b0;
  prc_t             dec_prc_q;
  logic [3:0]       dec_setting_q;
  logic             dec_diff_q;
  logic [3:0][12:0] dec_cbytes_q;
  logic [3:0][14:0] dec_dbytes_q;
  logic             dec_err_q;
  logic             dec_ready_q = 1'b0;
  logic             halt_q = 1'b0;
  logic             flush_q = 1'b0;
  logic             qz_done_q = 1'b0;
  logic             qz_half_q = 1'b0;
  logic [1:0]       hm_free_q = 2'b00;

  always @(posedge clk) begin
    int k;
    int latency;
    dec_valid_q <= dec_valid;
    dec_ready_q <= dec_ready;
    dec_prc_q <= dec_prc;
    dec_setting_q <= dec_setting;
    dec_diff_q <= dec_diff;
    dec_cbytes_q <= dec_cbytes;
    dec_dbytes_q <= dec_dbytes;
    dec_err_q <= dec_budget_err;
    halt_q <= halt;
    flush_q <= flush;
    qz_done_q <= qz_done;
    qz_half_q <= qz_prc.half;
    hm_free_q <= hm_free;

    if (rst_n) begin
      // search side accesses
      if ((hs_rd_en && hs_rd_addr >= 8'd160) || (hs_clr_en && hs_clr_addr >= 8'd160)) begin
        $error("access outside the histogram words");
        errors++;
      end
      if ((hs_rd_en || hs_clr_en) && quant_active && hs_half == quant_half) begin
        $error("search side on the macro of the quantizer");
        errors++;
      end
      if ((hs_rd_en || hs_clr_en) && hm_free[hs_half]) begin
        $error("search side on a free macro");
        errors++;
      end
      if (hs_rd_en && halt_q) begin
        $error("histogram read started under halt");
        errors++;
      end
      if (hs_clr_en && halt_q && !hm_clear_req)
        check_fail("clear_halt", "histogram clear after a decision started under halt");
      if (hs_rd_en && hs_clr_en && hs_rd_addr == hs_clr_addr) begin
        $error("read and clear of one word");
        errors++;
      end
      if (qz_done_q && hm_free[qz_half_q]) begin
        $error("hm_free high after qz_done");
        errors++;
      end

      // a macro is free only when clear
      for (int h = 0; h < 2; h++) begin
        if (hm_free[h] && !hm_free_q[h]) begin
          for (int w = 0; w < 160; w++) begin
            if (hmem[h][w] != 32'd0) begin
              $error("macro %0d free with word %0d set", h, w);
              errors++;
              break;
            end
          end
        end
      end

      // busy against the held decision
      if (dec_valid && !dec_held && !busy) begin
        $error("busy low with a decision offered");
        errors++;
      end
      if (dec_valid && dec_held && expected.size() == 1 && hm_free[dec_prc.half] && !halt && busy)
        check_fail("held_busy", "busy high while the only decision is held and its macro is clear");

      // decision held until taken
      if (dec_valid_q && !dec_ready_q && !flush_q) begin
        if (!dec_valid || dec_prc != dec_prc_q || dec_setting != dec_setting_q || dec_diff != dec_diff_q ||
            dec_cbytes != dec_cbytes_q || dec_dbytes != dec_dbytes_q || dec_budget_err != dec_err_q) begin
          $error("decision changed before it was taken");
          errors++;
        end
      end

      if (dec_valid && !dec_valid_q && expected.size() != 0) begin
        k = expected[0];
        if (item_timed[k]) begin
          latency = cycle - item_qz_cycle[k];
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
          if (latency > LATENCY_LIMIT) begin
            $error("item %0d: decision after %0d cycles", k, latency);
            errors++;
          end
        end
      end

      if (dec_valid && dec_ready) begin
        if (expected.size() == 0) begin
          $error("decision without a precinct");
          errors++;
        end else begin
          k = expected.pop_front();
          taken++;
          half_coded[item_prc[k].half] = 1'b1;
          if (dec_prc != item_prc[k] || int'(dec_setting) != item_setting[k] || int'(dec_diff) != item_diff[k] ||
              int'(dec_budget_err) != item_err[k]) begin
            $error("item %0d: setting %0d diff %0d error %0d, expected %0d %0d %0d", k,
                   dec_setting, dec_diff, dec_budget_err, item_setting[k], item_diff[k], item_err[k]);
            errors++;
          end
          for (int p = 0; p < 4; p++) begin
            if (int'(dec_cbytes[p]) != item_cbytes[k][p] || int'(dec_dbytes[p]) != item_dbytes[k][p]) begin
              $error("item %0d packet %0d: bytes %0d/%0d, expected %0d/%0d", k, p,
                     dec_cbytes[p], dec_dbytes[p], item_cbytes[k][p], item_dbytes[k][p]);
              errors++;
            end
          end
        end
      end
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic clear_macros;
    int start;
    start = cycle;
    hm_clear_req = 1'b1;
    while (!hm_clear_done) begin
      if (hm_free != 2'b00) begin
        $error("hm_free high during the clear");
        errors++;
      end
      @(negedge clk);
    end
    hm_clear_req = 1'b0;
    clear_cycles = cycle - start;
    if (clear_cycles > CLEAR_LIMIT) begin
      $error("clear of both macros took %0d cycles", clear_cycles);
      errors++;
    end
    @(negedge clk);
    if (hm_free != 2'b11) begin
      $error("hm_free low after the clear");
      errors++;
    end
  endtask

  task automatic drain;
    int limit;
    limit = 0;
    while ((expected.size() != 0 || busy) && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
    if (expected.size() != 0) begin
      $error("%0d decisions missing", expected.size());
      errors++;
    end
  endtask

  // halts at random while the random items run
  bit halting = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (halting && !halt && $urandom_range(150) == 0) begin
        halt = 1'b1;
        wait_cycles(1 + $urandom_range(20));
        halt = 1'b0;
      end
    end
  end

  string dump_file;
  int first_item;
  int index;

  initial begin
    void'($value$plusargs("misses=%s", misses));
    for (int h = 0; h < 2; h++)
      for (int w = 0; w < 256; w++)
        hmem[h][w] = $urandom;
    if ($value$plusargs("dumps=%s", dump_file)) begin
      $readmemh(dump_file, dump_words);
      dump_count = int'(dump_words[0]);
      if (dump_count == 0 || dump_count > 64) begin
        $error("no model precincts in %s", dump_file);
        errors++;
        dump_count = 0;
      end
    end

    // reset and clear
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(5);
    if (busy !== 1'b1 || hm_free !== 2'b00) begin
      $error("not waiting for the clear after reset");
      errors++;
    end
    clear_macros();

    // model precincts, one at a time
    first_item = items;
    for (int r = 0; r < dump_count; r++)
      load_dump(r);
    for (int k = first_item; k < items; k++)
      produce(k, 1'b1);
    drain();

    // random precincts, one at a time
    first_item = items;
    for (int i = 0; i < RANDOM_ITEMS / 2; i++)
      make_random(i, (i < 4) ? 1 : 0);
    for (int k = first_item; k < items; k++)
      produce(k, 1'b1);
    drain();

    // back to back, with a slow coder and halts
    halting = 1'b1;
    for (int phase = 1; phase <= 2; phase++) begin
      coder_mode = phase;
      first_item = items;
      for (int i = 0; i < RANDOM_ITEMS / 4; i++)
        make_random(i, 0);
      for (int k = first_item; k < items; k++)
        produce(k, 1'b0);
      drain();
    end
    halting = 1'b0;

    // decisions held back, one at a time and back to back
    coder_mode = 3;
    first_item = items;
    for (int i = 0; i < RANDOM_ITEMS / 4; i++)
      make_random(i, 0);
    for (int k = first_item; k < items; k++) begin
      produce(k, 1'b0);
      if (k < first_item + RANDOM_ITEMS / 8)
        drain();
    end
    drain();
    coder_mode = 0;

    // flush in the middle of a search, and with a decision held and one queued
    for (int trial = 0; trial < 6; trial++) begin
      first_item = items;
      make_random(0, 0);
      make_random(1, 0);
      coder_mode = (trial % 2 == 0) ? 0 : 2;
      produce(first_item, 1'b0);
      if (coder_mode == 2)
        produce(first_item + 1, 1'b0);
      wait_cycles($urandom_range(500));
      halt = 1'b1;
      wait_cycles(3);
      flush = 1'b1;
      wait_cycles(1);
      flush = 1'b0;
      expected.delete();
      half_coded = '{1'b1, 1'b1};
      wait_cycles(2);
      if (dec_valid || hm_free != 2'b00) begin
        $error("state kept through flush");
        errors++;
      end
      for (int w = 0; w < 160; w++)
        hmem[trial % 2][w] = $urandom;
      halt = 1'b0;
      coder_mode = 0;
      wait_cycles(10);
      clear_macros();
      first_item = items;
      make_random(0, 0);
      produce(first_item, 1'b1);
      drain();
    end

    $display("rc: %0d settings, %0d decisions (%0d from the model), qz_done to dec_valid %0d..%0d cycles, clear %0d cycles",
             NUM_SETTINGS, taken, checked_model, latency_min, latency_max, clear_cycles);
    $display("decisions held back for %0d cycles", held_cycles);
    if (held_cycles == 0) begin
      $error("no decision was held back");
      errors++;
    end
    foreach (miss_count[name])
      $display("listed miss %s seen in %0d cycles", name, miss_count[name]);
    for (int i = 0, j = 0; i <= misses.len(); i++) begin
      if (i == misses.len() || misses[i] == ",") begin
        if (i > j && !miss_count.exists(misses.substr(j, i - 1))) begin
          $error("listed miss %s no longer fails, so its row must go", misses.substr(j, i - 1));
          errors++;
        end
        j = i + 1;
      end
    end
    if (errors != 0 || taken == 0)
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    wait (cycle == 5000000);
    $fatal(1, "UNIT FAIL: timeout");
  end

endmodule
