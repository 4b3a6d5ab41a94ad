module xse_backend_tb #(
  parameter bit GATED = 1'b1
);
  import xse_pkg::*;

  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_PRC = 64;
  localparam int MAX_FRAMES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic halt = 1'b0;
  logic flush = 1'b0;
  logic restart = 1'b0;

  always #4 clk = ~clk;

  logic coder_clk;
  logic bsout_clk;
  logic rout_clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors < 20)
      $display("ERROR %0d: %s", cycle, what);
  endtask

  // vectors
  logic [63:0] vec [MAX_WORDS];
  int frame_count;
  int f_w64 [MAX_FRAMES];
  int f_height [MAX_FRAMES];
  int f_first [MAX_FRAMES];
  int f_count [MAX_FRAMES];
  logic [63:0] p_desc [MAX_PRC];
  logic [63:0] p_gain [MAX_PRC];
  logic [63:0] p_cbytes [MAX_PRC];
  logic [63:0] p_dbytes [MAX_PRC];
  int p_frame [MAX_PRC];
  int p_groups [MAX_PRC];
  int p_words [MAX_PRC];
  int p_bytes [MAX_PRC];
  int p_cb [MAX_PRC];
  int p_ref [MAX_PRC];
  int p_bs [MAX_PRC];
  int p_rout [MAX_PRC];

  initial begin
    string file;
    int at;
    int k;
    if (!$value$plusargs("vectors=%s", file))
      file = "vectors.hex";
    $readmemh(file, vec);
    frame_count = int'(vec[0]);
    at = 1;
    k = 0;
    for (int f = 0; f < frame_count; f++) begin
      f_w64[f] = int'(vec[at]);
      f_height[f] = int'(vec[at + 1]);
      f_count[f] = int'(vec[at + 2]);
      f_first[f] = k;
      at += 3;
      for (int j = 0; j < f_count[f]; j++) begin
        p_frame[k] = f;
        p_desc[k] = vec[at];
        p_gain[k] = vec[at + 1];
        p_cbytes[k] = vec[at + 2];
        p_dbytes[k] = vec[at + 3];
        p_groups[k] = int'(vec[at + 4][15:0]);
        p_words[k] = int'(vec[at + 4][31:16]);
        p_bytes[k] = int'(vec[at + 4][63:32]);
        at += 5;
        p_cb[k] = at;
        at += p_groups[k];
        p_ref[k] = at;
        at += p_words[k];
        p_bs[k] = at;
        at += (p_bytes[k] + 7) / 8;
        p_rout[k] = at;
        at += p_words[k];
        k++;
      end
    end
  end

  // decision
  logic             dec_valid = 1'b0;
  logic             dec_ready;
  prc_t             dec_prc = '0;
  logic [3:0]       dec_setting = '0;
  logic             dec_diff = 1'b0;
  logic [3:0][12:0] dec_cbytes = '0;
  logic [3:0][14:0] dec_dbytes = '0;
  logic             dec_budget_err = 1'b0;
  logic [1:0]       code_hold = '0;
  logic [1:0]       code_drop = '0;
  logic             drop_done;
  logic             dec_held;

  assign dec_held = dec_valid & ~dec_prc.last & code_hold[dec_prc.half] & ~code_drop[dec_prc.half];

  // coefficient buffer read port
  logic        cr_en;
  logic        cr_half;
  logic [10:0] cr_addr;
  logic [63:0] cr_data;
  logic        cr_valid;
  logic [63:0] cb_mem [2][2048];
  logic [2:0]  cr_pipe_valid = '0;
  logic [63:0] cr_pipe [3];

  always @(posedge clk) begin
    cr_pipe_valid <= {cr_pipe_valid[1:0], cr_en};
    cr_pipe[0] <= cr_en ? cb_mem[cr_half][cr_addr] : 64'hx;
    cr_pipe[1] <= cr_pipe[0];
    cr_pipe[2] <= cr_pipe[1];
  end

  assign cr_data = cr_pipe[2];
  assign cr_valid = cr_pipe_valid[2];

  // reference buffer ports, taken over by the testbench in the arbitration test
  logic        arb_mode = 1'b0;
  logic        coder_rbc_req;
  logic        coder_rbc_half;
  logic [10:0] coder_rbc_addr;
  logic        rin_rbw_req;
  logic        rin_rbw_half;
  logic [10:0] rin_rbw_addr;
  logic [63:0] rin_rbw_data;
  logic        tb_c_req = 1'b0;
  logic        tb_c_half = 1'b0;
  logic [10:0] tb_c_addr = '0;
  logic        tb_w_req = 1'b0;
  logic        tb_w_half = 1'b0;
  logic [10:0] tb_w_addr = '0;
  logic [63:0] tb_w_data = '0;
  logic        rbq_req = 1'b0;
  logic        rbq_half = 1'b0;
  logic [10:0] rbq_addr = '0;
  logic        rbq_gnt;
  logic [63:0] rbq_rdata;
  logic        rbq_rvalid;
  logic        rbc_req;
  logic        rbc_half;
  logic [10:0] rbc_addr;
  logic        rbc_gnt;
  logic [63:0] rbc_rdata;
  logic        rbc_rvalid;
  logic        rbw_req;
  logic        rbw_half;
  logic [10:0] rbw_addr;
  logic [63:0] rbw_data;
  logic        rbw_gnt;

  assign rbc_req = arb_mode ? tb_c_req : coder_rbc_req;
  assign rbc_half = arb_mode ? tb_c_half : coder_rbc_half;
  assign rbc_addr = arb_mode ? tb_c_addr : coder_rbc_addr;
  assign rbw_req = arb_mode ? tb_w_req : rin_rbw_req;
  assign rbw_half = arb_mode ? tb_w_half : rin_rbw_half;
  assign rbw_addr = arb_mode ? tb_w_addr : rin_rbw_addr;
  assign rbw_data = arb_mode ? tb_w_data : rin_rbw_data;

  // copy port of the vertical transform
  logic        cs_valid = 1'b0;
  logic        cs_read = 1'b0;
  logic        cs_first = 1'b0;
  logic        cs_last = 1'b0;
  logic [8:0]  cs_data = '0;
  logic [2:0]  cs_freed;
  logic        rv_valid;
  logic [8:0]  rv_data;

  logic        mem_clk;
  logic        mem_en;
  logic [4:0][63:0] bist_dout;
  logic        rbuf_busy;

  xse_clkgate u_mem_gate (
    .clk     (clk),
    .en      (mem_en),
    .test_en (1'b0),
    .gclk    (mem_clk)
  );

  xse_rbuf u_rbuf (
    .clk        (clk),
    .rst_n      (rst_n),
    .halt       (halt),
    .flush      (flush),
    .busy       (rbuf_busy),
    .rbq_req    (rbq_req),
    .rbq_half   (rbq_half),
    .rbq_addr   (rbq_addr),
    .rbq_gnt    (rbq_gnt),
    .rbq_rdata  (rbq_rdata),
    .rbq_rvalid (rbq_rvalid),
    .rbc_req    (rbc_req),
    .rbc_half   (rbc_half),
    .rbc_addr   (rbc_addr),
    .rbc_gnt    (rbc_gnt),
    .rbc_rdata  (rbc_rdata),
    .rbc_rvalid (rbc_rvalid),
    .rbw_req    (rbw_req),
    .rbw_half   (rbw_half),
    .rbw_addr   (rbw_addr),
    .rbw_data   (rbw_data),
    .rbw_gnt    (rbw_gnt),
    .cs_valid   (cs_valid),
    .cs_read    (cs_read),
    .cs_first   (cs_first),
    .cs_last    (cs_last),
    .cs_data    (cs_data),
    .cs_freed   (cs_freed),
    .rv_valid   (rv_valid),
    .rv_data    (rv_data),
    .mem_clk    (mem_clk),
    .mem_en     (mem_en),
    .scan_mode  (1'b0),
    .bist_clk   (1'b0),
    .bist_en    (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  ('0),
    .bist_din   ('0),
    .bist_dout  (bist_dout)
  );

  // coder, packer and reference output
  logic [10:0] cod_rb_pos;
  logic        cod_rb_half;
  logic        cod_active;
  logic        chk_valid;
  logic        chk_ready;
  logic [63:0] chk_data;
  logic [6:0]  chk_len;
  logic        chk_align;
  logic        chk_last;
  logic        bs_end;
  logic        rg_valid;
  logic        rg_ready;
  logic [47:0] rg_data;
  logic        rg_user;
  logic        rg_last;
  logic        rout_end;
  logic        cod_done;
  logic        cod_half;
  prc_t        cod_prc;
  logic [3:0]  cod_setting;
  logic        cod_diff;
  logic        cod_budget_err;
  logic        coder_busy;

  xse_coder u_coder (
    .clk            (coder_clk),
    .rst_n          (rst_n),
    .halt           (halt),
    .flush          (flush),
    .busy           (coder_busy),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_prc        (dec_prc),
    .dec_setting    (dec_setting),
    .dec_diff       (dec_diff),
    .dec_cbytes     (dec_cbytes),
    .dec_dbytes     (dec_dbytes),
    .dec_budget_err (dec_budget_err),
    .code_hold      (code_hold),
    .code_drop      (code_drop),
    .drop_done      (drop_done),
    .cr_en          (cr_en),
    .cr_half        (cr_half),
    .cr_addr        (cr_addr),
    .cr_data        (cr_data),
    .cr_valid       (cr_valid),
    .rbc_req        (coder_rbc_req),
    .rbc_half       (coder_rbc_half),
    .rbc_addr       (coder_rbc_addr),
    .rbc_gnt        (rbc_gnt && !arb_mode),
    .rbc_rdata      (rbc_rdata),
    .rbc_rvalid     (rbc_rvalid && !arb_mode),
    .cod_rb_pos     (cod_rb_pos),
    .cod_rb_half    (cod_rb_half),
    .cod_active     (cod_active),
    .chk_valid      (chk_valid),
    .chk_ready      (chk_ready),
    .chk_data       (chk_data),
    .chk_len        (chk_len),
    .chk_align      (chk_align),
    .chk_last       (chk_last),
    .bs_end         (bs_end),
    .rg_valid       (rg_valid),
    .rg_ready       (rg_ready),
    .rg_data        (rg_data),
    .rg_user        (rg_user),
    .rg_last        (rg_last),
    .rout_end       (rout_end),
    .cod_done       (cod_done),
    .cod_half       (cod_half),
    .cod_prc        (cod_prc),
    .cod_setting    (cod_setting),
    .cod_diff       (cod_diff),
    .cod_budget_err (cod_budget_err)
  );

  logic [63:0] bs_tdata;
  logic [7:0]  bs_tkeep;
  logic        bs_tvalid;
  logic        bs_tready = 1'b1;
  logic        bs_tlast;
  logic        bsout_busy;

  xse_bsout u_bsout (
    .clk       (bsout_clk),
    .rst_n     (rst_n),
    .halt      (halt),
    .flush     (flush),
    .busy      (bsout_busy),
    .chk_valid (chk_valid),
    .chk_ready (chk_ready),
    .chk_data  (chk_data),
    .chk_len   (chk_len),
    .chk_align (chk_align),
    .chk_last  (chk_last),
    .bs_end    (bs_end),
    .bs_tdata  (bs_tdata),
    .bs_tkeep  (bs_tkeep),
    .bs_tvalid (bs_tvalid),
    .bs_tready (bs_tready),
    .bs_tlast  (bs_tlast)
  );

  logic [63:0] rout_tdata;
  logic        rout_tvalid;
  logic        rout_tready = 1'b1;
  logic        rout_tlast;
  logic        rout_tuser;
  logic        rout_busy;

  xse_rout u_rout (
    .clk         (rout_clk),
    .rst_n       (rst_n),
    .halt        (halt),
    .flush       (flush),
    .busy        (rout_busy),
    .rg_valid    (rg_valid),
    .rg_ready    (rg_ready),
    .rg_data     (rg_data),
    .rg_user     (rg_user),
    .rg_last     (rg_last),
    .rout_end    (rout_end),
    .rout_tdata  (rout_tdata),
    .rout_tvalid (rout_tvalid),
    .rout_tready (rout_tready),
    .rout_tlast  (rout_tlast),
    .rout_tuser  (rout_tuser)
  );

  // unit clock gates as at the top
  if (GATED) begin : g_gates
    xse_clkgate u_coder_gate (
      .clk     (clk),
      .en      (coder_busy | cod_done | drop_done | (dec_valid & ~dec_held) | (bs_tvalid & bs_tlast)
                | (rout_tvalid & rout_tlast) | flush),
      .test_en (1'b0),
      .gclk    (coder_clk)
    );

    xse_clkgate u_bsout_gate (
      .clk     (clk),
      .en      (bsout_busy | bs_end | chk_valid | flush),
      .test_en (1'b0),
      .gclk    (bsout_clk)
    );

    xse_clkgate u_rout_gate (
      .clk     (clk),
      .en      (rout_busy | rout_end | rg_valid | flush),
      .test_en (1'b0),
      .gclk    (rout_clk)
    );
  end else begin : g_free
    assign coder_clk = clk;
    assign bsout_clk = clk;
    assign rout_clk = clk;
  end

  // reference input, with the coder position taken over in its own test
  logic [63:0]     rin_tdata = '0;
  logic            rin_tvalid = 1'b0;
  logic            rin_tready;
  logic            rin_tlast = 1'b0;
  logic            rin_tuser = 1'b0;
  logic            frame_start = 1'b0;
  cfg_t            frame_cfg = '0;
  logic            prod_start = 1'b0;
  logic            prod_half = 1'b0;
  logic [9:0]      prod_index = '0;
  logic [1:0]      half_busy = '0;
  logic [1:0]      end_due = '0;
  logic            rin_mode = 1'b0;
  logic            tb_active = 1'b0;
  logic            tb_rb_half = 1'b0;
  logic [10:0]     tb_rb_pos = '0;
  logic            rin_cod_active;
  logic            rin_cod_half;
  logic [10:0]     rin_cod_pos;
  logic [1:0]      ref_ok;
  logic [1:0][9:0] ref_idx;
  logic            rin_busy;

  assign rin_cod_active = rin_mode ? tb_active : cod_active;
  assign rin_cod_half = rin_mode ? tb_rb_half : cod_rb_half;
  assign rin_cod_pos = rin_mode ? tb_rb_pos : cod_rb_pos;

  xse_rin u_rin (
    .clk         (clk),
    .rst_n       (rst_n),
    .halt        (halt),
    .flush       (flush),
    .restart     (restart),
    .busy        (rin_busy),
    .rin_tdata   (rin_tdata),
    .rin_tvalid  (rin_tvalid),
    .rin_tready  (rin_tready),
    .rin_tlast   (rin_tlast),
    .rin_tuser   (rin_tuser),
    .frame_start (frame_start),
    .frame_cfg   (frame_cfg),
    .prod_start  (prod_start),
    .prod_half   (prod_half),
    .prod_index  (prod_index),
    .end_due     (end_due),
    .half_busy   (half_busy),
    .cod_active  (rin_cod_active),
    .cod_rb_half (rin_cod_half),
    .cod_rb_pos  (rin_cod_pos),
    .rbw_req     (rin_rbw_req),
    .rbw_half    (rin_rbw_half),
    .rbw_addr    (rin_rbw_addr),
    .rbw_data    (rin_rbw_data),
    .rbw_gnt     (rbw_gnt),
    .ref_ok      (ref_ok),
    .ref_idx     (ref_idx)
  );

  // refill rule, seen at every write into the buffer
  int refill_behind = 0;

  // a request may have been placed in the cycle before, when the coder was still active
  logic [1:0]  prev_busy = '0;
  logic        prev_active = 1'b0;
  logic        prev_half = 1'b0;
  logic [10:0] prev_pos = '0;

  function automatic bit refill_ok(input logic [1:0] busy, input logic active, input logic half,
                                   input logic [10:0] pos);
    bit passed;
    passed = rbw_addr < 512 ? pos >= 512 : rbw_addr < 1024 ? pos >= 1024 : pos >= 1083;
    return !busy[rbw_half] || active && half == rbw_half && passed;
  endfunction

  always @(posedge clk) begin
    if (rst_n && !arb_mode && rbw_req && rbw_gnt) begin
      if (!refill_ok(half_busy, rin_cod_active, rin_cod_half, rin_cod_pos)
          && !refill_ok(prev_busy, prev_active, prev_half, prev_pos))
        fail($sformatf("write of half %0d word %0d ahead of the coder at %0d", rbw_half, rbw_addr, rin_cod_pos));
      if (half_busy[rbw_half])
        refill_behind++;
    end
    prev_busy <= half_busy;
    prev_active <= rin_cod_active;
    prev_half <= rin_cod_half;
    prev_pos <= rin_cod_pos;
  end

  // random readiness
  int bs_stall = 0;
  int rout_stall = 0;

  always @(posedge clk) begin
    bs_tready <= $urandom_range(99) >= bs_stall;
    rout_tready <= $urandom_range(99) >= rout_stall;
  end

  // expected streams
  int bs_queue [$];
  int rout_queue [$];
  int done_queue [$];
  int done_total = 0;
  int accept_cycles [$];
  int coding_cycles [MAX_PRC];
  int bs_byte = 0;
  int bs_packets = 0;
  int rout_word = 0;
  int rout_packets = 0;
  bit allow_terminator = 0;
  logic [15:0] bs_tail = '0;
  int eoc_count = 0;
  int last_count = 0;
  int terminators_bs = 0;
  int terminators_rout = 0;

  always @(posedge clk) begin
    if (rst_n && bs_tvalid && bs_tready) begin
      if (bs_tlast && bs_tkeep == 8'd0) begin
        if (!allow_terminator)
          fail("unexpected bitstream terminator");
        terminators_bs++;
        void'(bs_queue.pop_front());
        bs_byte = 0;
      end else if (bs_queue.size() == 0)
        fail("bitstream word without a precinct");
      else begin
        int k;
        int n;
        k = bs_queue[0];
        n = 0;
        for (int i = 0; i < 8; i++) begin
          if (bs_tkeep[i]) begin
            logic [63:0] expect_word;
            expect_word = vec[p_bs[k] + (bs_byte + i) / 8];
            n++;
            if (bs_byte + i >= p_bytes[k])
              fail($sformatf("precinct %0d: byte %0d beyond the packet", k, bs_byte + i));
            else if (bs_tdata[8*i +: 8] !== expect_word[8*((bs_byte + i) % 8) +: 8])
              fail($sformatf("precinct %0d: byte %0d is %02x, expected %02x", k, bs_byte + i,
                             bs_tdata[8*i +: 8], expect_word[8*((bs_byte + i) % 8) +: 8]));
            bs_tail = {bs_tail[7:0], bs_tdata[8*i +: 8]};
          end
        end
        if (!bs_tlast && bs_tkeep != 8'hFF)
          fail("partial word before the last");
        bs_byte += n;
        if (bs_tlast) begin
          if (bs_byte != p_bytes[k])
            fail($sformatf("precinct %0d: %0d bytes, expected %0d", k, bs_byte, p_bytes[k]));
          // EOC only after a precinct marked last
          if ((bs_tail == 16'hFF11) != p_desc[k][11])
            fail($sformatf("precinct %0d: packet ends with %04x, marked last %0d", k, bs_tail, p_desc[k][11]));
          eoc_count += int'(bs_tail == 16'hFF11);
          last_count += int'(p_desc[k][11]);
          void'(bs_queue.pop_front());
          bs_byte = 0;
          bs_packets++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && rout_tvalid && rout_tready) begin
      if (rout_queue.size() == 0)
        fail("reference word without a precinct");
      else begin
        int k;
        k = rout_queue[0];
        if (rout_tlast && rout_word != p_words[k] - 1) begin
          if (!allow_terminator || rout_tdata != 64'd0 || rout_tuser)
            fail($sformatf("precinct %0d: reference ends after %0d words", k, rout_word + 1));
          else begin
            terminators_rout++;
            void'(rout_queue.pop_front());
            rout_word = 0;
          end
        end else begin
          if (rout_tdata !== vec[p_rout[k] + rout_word])
            fail($sformatf("precinct %0d: reference word %0d is %016x, expected %016x", k, rout_word,
                           rout_tdata, vec[p_rout[k] + rout_word]));
          if (rout_tuser !== (rout_word == 0 && p_desc[k][10]))
            fail($sformatf("precinct %0d: tuser wrong on word %0d", k, rout_word));
          if (rout_tlast !== (rout_word == p_words[k] - 1))
            fail($sformatf("precinct %0d: tlast wrong on word %0d", k, rout_word));
          rout_word++;
          if (rout_tlast) begin
            void'(rout_queue.pop_front());
            rout_word = 0;
            rout_packets++;
          end
        end
      end
    end
  end

  // offered beats stay unchanged until they transfer
  logic [63:0] bs_last_data;
  logic [7:0]  bs_last_keep;
  logic        bs_last_tlast;
  logic        bs_held = 1'b0;
  logic [63:0] rout_last_data;
  logic        rout_last_tlast;
  logic        rout_held = 1'b0;

  // in a halt only the offered beat and one terminator may go
  int halt_beats_bs = 0;
  int halt_beats_rout = 0;

  always @(posedge clk) begin
    if (halt && bs_tvalid && bs_tready)
      halt_beats_bs++;
    if (halt && rout_tvalid && rout_tready)
      halt_beats_rout++;
  end

  always @(posedge clk) begin
    if (bs_held && (bs_tdata !== bs_last_data || bs_tkeep !== bs_last_keep || bs_tlast !== bs_last_tlast || !bs_tvalid))
      fail("offered bitstream beat changed");
    if (rout_held && (rout_tdata !== rout_last_data || rout_tlast !== rout_last_tlast || !rout_tvalid))
      fail("offered reference beat changed");
    bs_held <= bs_tvalid && !bs_tready;
    bs_last_data <= bs_tdata;
    bs_last_keep <= bs_tkeep;
    bs_last_tlast <= bs_tlast;
    rout_held <= rout_tvalid && !rout_tready;
    rout_last_data <= rout_tdata;
    rout_last_tlast <= rout_tlast;
  end

  // done reports, each clears its half
  int coded = 0;

  always @(posedge clk) begin
    if (rst_n && cod_done) begin
      if (done_queue.size() == 0)
        fail("cod_done without a precinct");
      else begin
        int k;
        k = done_queue.pop_front();
        coding_cycles[k] = cycle - accept_cycles.pop_front();
        if (cod_prc.index != p_desc[k][9:0] || cod_half != p_desc[k][0] || cod_setting != p_desc[k][15:12]
            || cod_diff != p_desc[k][16] || cod_budget_err != p_desc[k][17])
          fail($sformatf("precinct %0d: cod_done fields wrong", k));
        if (bs_queue.size() != 0 && bs_queue[0] == k || rout_queue.size() != 0 && rout_queue[0] == k)
          fail($sformatf("precinct %0d: cod_done before its last beats", k));
      end
      half_busy <= half_busy & ~(2'b01 << cod_half);
      coded++;
    end
  end

  // sources
  task automatic pulse_frame(input int f);
    frame_cfg = '0;
    frame_cfg.width64 = 5'(f_w64[f]);
    frame_cfg.height = 11'(f_height[f]);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // stimulus changes at the falling edge; readiness is sampled just after it
  task automatic send_word(input logic [63:0] data, input logic last, input logic user, input int gap);
    if (gap > 0 && $urandom_range(99) < gap) begin
      rin_tvalid = 1'b0;
      repeat ($urandom_range(3, 1)) @(negedge clk);
    end
    rin_tdata = data;
    rin_tlast = last;
    rin_tuser = user;
    rin_tvalid = 1'b1;
    #1;
    while (!rin_tready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    rin_tvalid = 1'b0;
  endtask

  task automatic send_packet(input int k, input int words, input logic user, input int gap,
                             input logic closed = 1'b1);
    @(negedge clk);
    for (int i = 0; i < words; i++)
      send_word(vec[p_ref[k] + (i < p_words[k] ? i : 0)], closed && i == words - 1, user && i == 0, gap);
  endtask

  task automatic produce(input int k);
    int j;
    j = int'(p_desc[k][9:0]);
    for (int a = 0; a < p_groups[k]; a++)
      cb_mem[j % 2][a] = vec[p_cb[k] + a];
    @(negedge clk);
    prod_start = 1'b1;
    prod_half = 1'(j % 2);
    prod_index = 10'(j);
    @(negedge clk);
    prod_start = 1'b0;
    half_busy = half_busy | (2'b01 << (j % 2));
  endtask

  task automatic present(input int k, input int last);
    int f;
    f = p_frame[k];
    dec_prc = '0;
    dec_prc.index = p_desc[k][9:0];
    dec_prc.first = p_desc[k][10];
    dec_prc.last = last < 0 ? p_desc[k][11] : 1'(last);
    dec_prc.half = p_desc[k][0];
    dec_prc.cfg.width64 = 5'(f_w64[f]);
    dec_prc.cfg.height = 11'(f_height[f]);
    dec_prc.cfg.gain = p_gain[k][59:0];
    dec_setting = p_desc[k][15:12];
    dec_diff = p_desc[k][16];
    dec_budget_err = p_desc[k][17];
    for (int p = 0; p < 4; p++) begin
      dec_cbytes[p] = p_cbytes[k][13*p +: 13];
      dec_dbytes[p] = p_dbytes[k][15*p +: 15];
    end
  endtask

  task automatic decide(input int k);
    present(k, -1);
    bs_queue.push_back(k);
    rout_queue.push_back(k);
    done_queue.push_back(k);
    @(negedge clk);
    dec_valid = 1'b1;
    #1;
    while (!dec_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    dec_valid = 1'b0;
  endtask

  task automatic wait_ref(input int k);
    int j;
    int limit;
    j = int'(p_desc[k][9:0]);
    limit = 0;
    while (!(ref_ok[j % 2] && ref_idx[j % 2] == 10'(j)) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    if (limit == 20000)
      fail($sformatf("precinct %0d: reference never arrived", k));
  endtask

  task automatic wait_free(input int half, input int limit);
    int n;
    n = 0;
    while (half_busy[half] && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n == limit)
      fail($sformatf("half %0d never freed", half));
  endtask

  task automatic wait_idle(input int limit);
    int n;
    n = 0;
    while ((coded < done_total || bs_queue.size() != 0 || rout_queue.size() != 0) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n == limit)
      fail("coding never finished");
  endtask

  // one frame through the whole loop
  task automatic run_frame(input int f, input int gap);
    pulse_frame(f);
    fork
      begin
        for (int j = 0; j < f_count[f]; j++)
          send_packet(f_first[f] + j, p_words[f_first[f] + j], j == 0, gap);
      end
      begin
        for (int j = 0; j < f_count[f]; j++) begin
          int k;
          k = f_first[f] + j;
          wait_free(j % 2, 40000);
          wait_ref(k);
          produce(k);
          done_total++;
          decide(k);
        end
      end
    join
    wait_idle(60000);
  endtask

  // Coding hold and drop. The last precinct is offered first as a middle one, held and
  // dropped, then again marked last, which is taken although its half is still held.
  int drops_seen = 0;
  int held_checked = 0;
  int quiet_errors = 0;

  always @(posedge clk) begin
    if (rst_n && drop_done)
      drops_seen++;
  end

  task automatic expect_quiet(input int cycles, input bit offered, input string what);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #1;
      if (offered && dec_ready)
        fail($sformatf("%s: decision taken", what));
      if (cr_en || coder_rbc_req || chk_valid || rg_valid || bs_tvalid || rout_tvalid || cod_done || cod_active
          || coder_busy)
        fail($sformatf("%s: coder active", what));
      held_checked++;
    end
  endtask

  task automatic hold_drop_test(input int f);
    pulse_frame(f);
    fork
      begin
        for (int j = 0; j < f_count[f]; j++)
          send_packet(f_first[f] + j, p_words[f_first[f] + j], j == 0, 0);
      end
      begin
        for (int j = 0; j < f_count[f]; j++) begin
          int k;
          int h;
          k = f_first[f] + j;
          h = j % 2;
          wait_free(h, 40000);
          wait_ref(k);
          wait_idle(60000);
          produce(k);
          done_total++;
          code_hold = 2'b11;
          if (!p_desc[k][11]) begin
            present(k, -1);
            @(negedge clk);
            dec_valid = 1'b1;
            expect_quiet(50 + $urandom_range(300), 1, $sformatf("precinct %0d held", k));
            @(negedge clk);
            code_hold[h] = 1'b0;
            dec_valid = 1'b0;
            decide(k);
          end else begin
            prc_t before_prc;
            logic [3:0] before_setting;
            logic before_diff;
            logic before_err;
            logic before_half;
            logic [10:0] before_pos;
            int drops;
            present(k, 0);
            @(negedge clk);
            dec_valid = 1'b1;
            expect_quiet(50 + $urandom_range(300), 1, $sformatf("precinct %0d held before the cut", k));
            before_prc = cod_prc;
            before_setting = cod_setting;
            before_diff = cod_diff;
            before_err = cod_budget_err;
            before_half = cod_half;
            before_pos = cod_rb_pos;
            drops = drops_seen;
            @(negedge clk);
            code_drop[h] = 1'b1;
            #1;
            if (!dec_ready)
              fail($sformatf("precinct %0d: dropped decision not taken", k));
            @(negedge clk);
            dec_valid = 1'b0;
            expect_quiet(400, 0, $sformatf("precinct %0d dropped", k));
            if (drops_seen != drops + 1)
              fail($sformatf("precinct %0d: %0d drop_done pulses for one dropped decision", k, drops_seen - drops));
            if (cod_prc != before_prc || cod_setting != before_setting || cod_diff != before_diff
                || cod_budget_err != before_err || cod_half != before_half || cod_rb_pos != before_pos)
              fail($sformatf("precinct %0d: the dropped decision changed the coder's report", k));
            code_drop[h] = 1'b0;
            decide(k);
          end
          code_hold = 2'b00;
        end
      end
    join
    wait_idle(60000);
  endtask

  // quantizer reads of RB4 in the other half while the coder runs, checked against its reference
  int quant_reads = 0;
  int quant_refused = 0;
  bit quant_on = 0;
  int quant_prc = 0;
  int quant_pipe [$];

  always @(posedge clk) begin
    if (rst_n && !arb_mode) begin
      if (rbq_req && rbq_gnt) begin
        quant_pipe.push_back(int'(rbq_addr));
        quant_reads++;
      end else if (rbq_req) begin
        quant_refused++;
        if (!(rbc_req && rbc_addr >= 1024))
          fail("quantizer refused without a coder access to RB4");
      end
      if (rbq_rvalid) begin
        int a;
        a = quant_pipe.pop_front();
        if (rbq_rdata !== vec[p_ref[quant_prc] + a])
          fail($sformatf("quantizer read of word %0d wrong", a));
      end
      if (!(rbq_req && !rbq_gnt)) begin
        rbq_req <= quant_on && ref_ok[1] && ref_idx[1] == 10'd1 && $urandom_range(3) != 0;
        rbq_half <= 1'b1;
        rbq_addr <= 11'(1024 + $urandom_range(p_words[quant_prc] - 1025));
      end
    end
  end

  // copy port driven as the vertical transform drives it
  localparam int COPY_CREDITS = 14;

  int          credit = COPY_CREDITS;
  int          sent_values = 0;
  int          freed_values = 0;
  int          row_values [$];
  int          row_at = 0;
  int          row_rate = 100;
  int          read_words = 0;
  int          read_asked = 0;
  int          read_rate = 100;
  int          returned = 0;
  int          owed = 0;

  // words the buffer owes to RB4, in the order of their values
  int          due_word [$];
  int          due_count [$];
  logic [62:0] due_data [$];
  int          fill_count = 0;
  int          fill_word = 0;
  logic [62:0] fill_data = '0;
  int          freed_expect = 0;

  // reads of RB4 and their values
  logic [62:0] copy_shadow [512];
  int          read_expect = 0;
  logic [62:0] back_word [$];
  int          back_lane = 0;

  // buffer state for the grants
  bit          timing_on = 1;
  int          pack_n = 0;
  bit          pack_full = 0;
  bit          store_valid = 0;
  int          ask = 0;
  bit          read_d [2] = '{0, 0};
  int          shift_n = 0;
  int          shift_lane = 0;
  bit          grant_write = 0;
  bit          grant_read = 0;
  bit          copy_want = 0;
  bit          rv_expect = 0;

  // RB4 access seen in the judged cycle
  bit          seen_write = 0;
  bit          seen_read = 0;
  int          seen_addr = 0;
  logic [62:0] seen_data = '0;

  // counters
  int          copy_words = 0;
  int          copy_partial [7] = '{0, 0, 0, 0, 0, 0, 0};
  int          copy_reads = 0;
  int          copy_refused = 0;
  int          copy_halted = 0;
  int          copy_rows = 0;
  int          copy_low = 512;
  int          copy_high = 0;
  int          copy_four = 0;
  int          owed_three = 0;

  // listed misses (+misses=NAME,...) and the check that is expected to hit one
  string misses = "";
  int    miss_count [string];
  string miss_now = "";

  function automatic bit listed(input string name);
    for (int i = 0, j = 0; i <= misses.len(); i++) begin
      if (i == misses.len() || misses[i] == ",") begin
        if (i > j && misses.substr(j, i - 1) == name)
          return 1;
        j = i + 1;
      end
    end
    return 0;
  endfunction

  task automatic copy_fail(input string what);
    if (miss_now != "" && listed(miss_now)) begin
      if (!miss_count.exists(miss_now)) begin
        miss_count[miss_now] = 0;
        $display("MISS %s: %s (cycle %0d)", miss_now, what, cycle);
      end
      miss_count[miss_now]++;
    end else
      fail(what);
  endtask

  function automatic int copy_area(input int j);
    return j < 197 ? 59 + j : 118 + j;
  endfunction

  function automatic bit in_copy_area(input int addr);
    return addr >= 59 && addr < 256 || addr >= 315;
  endfunction

  // next beat of the transform, set at the falling edge
  task automatic copy_drive(input bit allow);
    cs_valid = 1'b0;
    cs_read = 1'b0;
    cs_first = 1'b0;
    cs_last = 1'b0;
    if (!allow)
      return;
    // a row's first value waits for every credit, as the transform does
    if (row_at < row_values.size() && credit > 0 && (row_at != 0 || credit == COPY_CREDITS)
        && $urandom_range(99) < row_rate) begin
      cs_valid = 1'b1;
      cs_first = row_at == 0;
      cs_last = row_at == row_values.size() - 1;
      cs_data = 9'(row_values[row_at]);
      row_at++;
      credit--;
    end else if (read_asked < read_words && owed < 3 && $urandom_range(99) < read_rate) begin
      cs_valid = 1'b1;
      cs_read = 1'b1;
      cs_first = read_asked == 0;
      cs_data = 9'($urandom);
      read_asked++;
      owed++;
    end
  endtask

  // expected grants and outputs, with the inputs of the cycle settled
  task automatic copy_judge();
    bit coder4;
    bit quant4;
    bit free;
    bit access;
    bit read_want;
    coder4 = rbc_req && rbc_addr >= 1024;
    quant4 = rbq_req && rbq_addr >= 1024;
    free = !halt && !coder4 && !quant4;
    read_want = ask != 0 && shift_n + int'(read_d[0]) + int'(read_d[1]) < 2;
    copy_want = store_valid || read_want;
    grant_write = store_valid && free;
    grant_read = !store_valid && read_want && free;

    if (int'(cs_freed) != freed_expect)
      copy_fail($sformatf("cs_freed %0d, expected %0d", cs_freed, freed_expect));

    access = u_rbuf.macro_men[4] && (in_copy_area(int'(u_rbuf.macro_addr_in[4])) || !(coder4 && rbc_gnt)
                                     && !(quant4 && rbq_gnt) && !(rbw_req && rbw_addr >= 1024 && rbw_gnt));
    seen_write = access && u_rbuf.macro_wen[4];
    seen_read = access && !u_rbuf.macro_wen[4];
    seen_addr = int'(u_rbuf.macro_addr_in[4]);
    seen_data = u_rbuf.macro_din[4][62:0];
    if (access && halt)
      fail("copy access to RB4 under halt");
    if (access && (coder4 || quant4))
      fail("copy access to RB4 ahead of the coder or the quantizer");
    if (timing_on && (seen_write != grant_write || seen_read != grant_read))
      copy_fail($sformatf("copy access to RB4: write %0d read %0d, expected %0d %0d", seen_write, seen_read,
                          grant_write, grant_read));
    if (copy_want && !access)
      copy_refused++;

    // read-back values against the words read and against the row
    if (timing_on && rv_valid !== rv_expect)
      copy_fail($sformatf("rv_valid %0d, expected %0d", rv_valid, rv_expect));
    if (rv_valid) begin
      if (back_word.size() == 0) begin
        copy_fail("read-back value without a word read");
      end else begin
        if (rv_data !== back_word[0][9 * back_lane +: 9])
          copy_fail($sformatf("read-back value %0d: %0d, expected lane %0d of the word read, %0d", returned, rv_data,
                              back_lane, back_word[0][9 * back_lane +: 9]));
        if (returned < row_values.size() && rv_data !== 9'(row_values[returned]))
          copy_fail($sformatf("read-back value %0d of the row: %0d, expected %0d", returned, rv_data,
                              9'(row_values[returned])));
        returned++;
        back_lane++;
        if (back_lane == 7) begin
          void'(back_word.pop_front());
          back_lane = 0;
          owed--;
        end
      end
    end
  endtask

  // state after the rising edge
  task automatic copy_edge();
    bit move;
    bit pop;
    credit += int'(cs_freed);
    freed_values += int'(cs_freed);
    if (credit > COPY_CREDITS)
      copy_fail($sformatf("cs_freed brings the credits to %0d", credit));
    freed_expect = 0;

    if (seen_write) begin
      if (due_word.size() == 0) begin
        copy_fail($sformatf("copy word written to %0d without values due", seen_addr));
      end else begin
        if (seen_addr != copy_area(due_word[0]))
          copy_fail($sformatf("copy word %0d written to %0d", due_word[0], seen_addr));
        for (int i = 0; i < due_count[0]; i++)
          if (seen_data[9 * i +: 9] !== due_data[0][9 * i +: 9])
            copy_fail($sformatf("copy word %0d lane %0d: %0d, expected %0d", due_word[0], i, seen_data[9 * i +: 9],
                                due_data[0][9 * i +: 9]));
        freed_expect = due_count[0];
        copy_partial[due_count[0] % 7]++;
        void'(due_word.pop_front());
        void'(due_count.pop_front());
        void'(due_data.pop_front());
      end
      copy_shadow[seen_addr] = seen_data;
      copy_words++;
      if (seen_addr < copy_low)
        copy_low = seen_addr;
      if (seen_addr > copy_high)
        copy_high = seen_addr;
    end
    if (seen_read) begin
      if (seen_addr != copy_area(read_expect))
        copy_fail($sformatf("copy word %0d read from %0d", read_expect, seen_addr));
      back_word.push_back(copy_shadow[seen_addr]);
      read_expect++;
      copy_reads++;
    end

    // beats of the transform
    if (cs_valid && !cs_read) begin
      if (cs_first) begin
        fill_word = 0;
        fill_count = 0;
      end
      fill_data[9 * fill_count +: 9] = cs_data;
      fill_count++;
      sent_values++;
      if (fill_count == 7 || cs_last) begin
        due_word.push_back(fill_word);
        due_count.push_back(fill_count);
        due_data.push_back(fill_data);
        fill_word++;
        fill_count = 0;
      end
    end
    if (cs_valid && cs_read && cs_first)
      read_expect = 0;

    // buffer state
    move = pack_full && !store_valid;
    if (grant_write)
      store_valid = 0;
    if (move) begin
      store_valid = 1;
      pack_full = 0;
      pack_n = 0;
    end
    if (cs_valid && !cs_read) begin
      pack_n = cs_first || move ? 1 : pack_n + 1;
      pack_full = pack_n == 7 || cs_last;
    end
    ask += int'(cs_valid && cs_read) - int'(grant_read);
    if (ask == 3)
      owed_three++;
    rv_expect = shift_n != 0;
    pop = shift_n != 0 && shift_lane == 6;
    if (shift_n != 0)
      shift_lane = shift_lane == 6 ? 0 : shift_lane + 1;
    shift_n += int'(read_d[1]) - int'(pop);
    read_d[1] = read_d[0];
    read_d[0] = grant_read;
  endtask

  // buffer and transform state after a flush
  task automatic copy_reset();
    credit = COPY_CREDITS;
    row_values.delete();
    row_at = 0;
    read_words = 0;
    read_asked = 0;
    returned = 0;
    owed = 0;
    due_word.delete();
    due_count.delete();
    due_data.delete();
    fill_count = 0;
    freed_expect = 0;
    back_word.delete();
    back_lane = 0;
    pack_n = 0;
    pack_full = 0;
    store_valid = 0;
    ask = 0;
    read_d = '{0, 0};
    shift_n = 0;
    shift_lane = 0;
    rv_expect = 0;
    sent_values = 0;
    freed_values = 0;
  endtask

  // shadow of the reference words for the reads of the arbitration test
  logic [63:0] shadow [2][1083];
  logic [63:0] arb_expect_c [$];
  logic [63:0] arb_expect_q [$];
  int arb_three = 0;

  // one cycle of all four RB4 clients, with a refused request kept up
  bit c_done = 1;
  bit q_done = 1;
  bit w_done = 1;
  int halt_left = 0;

  task automatic arb_cycle(input bit traffic);
    if (halt_left > 0) begin
      halt_left--;
      halt = halt_left != 0;
    end else if (traffic && $urandom_range(299) == 0) begin
      halt_left = $urandom_range(1, 12);
      halt = 1'b1;
    end
    copy_drive(1'b1);
    if (c_done) begin
      tb_c_req = traffic && $urandom_range(1);
      tb_c_half = 1'b0;
      tb_c_addr = $urandom_range(1) ? 11'(1024 + $urandom_range(58)) : 11'($urandom_range(511));
    end
    if (q_done) begin
      rbq_req = traffic && $urandom_range(1);
      rbq_half = 1'b1;
      rbq_addr = $urandom_range(1) ? 11'(1024 + $urandom_range(58)) : 11'($urandom_range(1023));
    end
    if (w_done) begin
      tb_w_req = traffic && $urandom_range(1);
      tb_w_half = $urandom_range(1);
      tb_w_addr = $urandom_range(1) ? 11'(1024 + $urandom_range(58)) : 11'(512 + $urandom_range(511));
      if (tb_w_addr < 1024)
        tb_w_half = 1'b0;
      tb_w_data = {$urandom, $urandom};
    end
    #1;
    copy_judge();
    if (tb_c_req && rbq_req && tb_w_req && tb_c_addr >= 1024 && rbq_addr >= 1024 && tb_w_addr >= 1024)
      arb_three++;
    if (tb_c_req && rbq_req && tb_w_req && copy_want && tb_c_addr >= 1024 && rbq_addr >= 1024 && tb_w_addr >= 1024)
      copy_four++;
    if (copy_want && halt)
      copy_halted++;
    if (tb_c_req && rbc_gnt == halt)
      fail("coder grant wrong");
    if (rbq_req && rbq_gnt == (halt || tb_c_req && tb_c_addr >= 1024 && rbq_addr >= 1024))
      fail("quantizer grant wrong");
    if (tb_w_req && rbw_gnt == (halt || tb_w_addr >= 1024 && (tb_c_req && tb_c_addr >= 1024
                                                             || rbq_req && rbq_addr >= 1024 || copy_want)))
      fail("write grant wrong");
    c_done = !tb_c_req || rbc_gnt;
    q_done = !rbq_req || rbq_gnt;
    w_done = !tb_w_req || rbw_gnt;
    @(posedge clk);
    copy_edge();
    if (tb_w_req && rbw_gnt)
      shadow[tb_w_half][tb_w_addr] = tb_w_data;
    @(negedge clk);
  endtask

  // a row of luma values through the buffer, then read back when asked
  task automatic copy_row(input int width, input bit read_back, input bit traffic);
    row_values.delete();
    for (int i = 0; i < width; i++)
      row_values.push_back($urandom_range(511));
    row_at = 0;
    row_rate = $urandom_range(3) == 0 ? $urandom_range(5, 30) : $urandom_range(50, 100);
    for (int n = 0; n < 50 * width + 1000 && (row_at < width || credit < COPY_CREDITS); n++)
      arb_cycle(traffic);
    if (row_at < width || credit != COPY_CREDITS)
      fail($sformatf("row of %0d values: %0d sent, %0d credits back", width, row_at, credit));
    copy_rows++;
    if (!read_back)
      return;
    read_words = (width + 6) / 7;
    read_asked = 0;
    returned = 0;
    read_rate = $urandom_range(3) == 0 ? $urandom_range(5, 30) : $urandom_range(50, 100);
    for (int n = 0; n < 700 * read_words + 1000 && returned < 7 * read_words; n++)
      arb_cycle(traffic);
    if (returned != 7 * read_words)
      fail($sformatf("read-back of %0d words: %0d values", read_words, returned));
    read_words = 0;
  endtask

  // arbitration with all four clients of RB4 driven here
  task automatic arbitration_test(input int rows);
    arb_mode = 1'b1;
    for (int h = 0; h < 2; h++)
      for (int a = 0; a < 1083; a++) begin
        @(negedge clk);
        tb_w_req = 1'b1;
        tb_w_half = 1'(h);
        tb_w_addr = 11'(a);
        tb_w_data = {$urandom, $urandom};
        shadow[h][a] = tb_w_data;
      end
    @(negedge clk);
    tb_w_req = 1'b0;

    // whole rows first, then rows of every width, each read back against the traffic
    copy_row(1920, 1'b1, 1'b0);
    copy_row(1920, 1'b1, 1'b1);
    for (int r = 0; r < rows; r++)
      copy_row(64 * $urandom_range(1, 30), $urandom_range(3) != 0, 1'b1);

    halt_left = 0;
    repeat (5)
      arb_cycle(1'b0);
    tb_c_req = 1'b0;
    rbq_req = 1'b0;
    tb_w_req = 1'b0;
    repeat (5)
      copy_step(1'b0);
    if (arb_expect_c.size() != 0 || arb_expect_q.size() != 0 || back_word.size() != 0 || due_word.size() != 0)
      fail("reads without data or copy words not written");
    if (credit != COPY_CREDITS || freed_values != sent_values)
      fail($sformatf("%0d copy values sent, %0d returned by cs_freed", sent_values, freed_values));
    copy_flush_test();
    copy_overrun_test();
    arb_mode = 1'b0;
  endtask

  // one cycle of the copy port alone, from one falling edge to the next
  task automatic copy_step(input bit allow);
    copy_drive(allow);
    #1;
    copy_judge();
    @(posedge clk);
    copy_edge();
    @(negedge clk);
  endtask

  // a flush empties the packer, the store, the requests and the shifter
  task automatic copy_flush_test();
    logic [62:0] old [4];
    for (int j = 0; j < 4; j++)
      old[j] = copy_shadow[copy_area(j)];

    // a new row held behind coder reads of RB4 while words of the old one are asked for
    tb_c_req = 1'b1;
    tb_c_half = 1'b0;
    tb_c_addr = 11'd1030;
    row_values.delete();
    for (int i = 0; i < 20; i++)
      row_values.push_back($urandom_range(511));
    row_at = 0;
    row_rate = 100;
    read_words = 3;
    read_asked = 0;
    returned = 0;
    read_rate = 100;
    repeat (20)
      copy_step(1'b1);
    if (!store_valid || !pack_full || ask != 3 || credit != 0)
      fail("the flush test did not fill the packer, the store and the requests");

    halt = 1'b1;
    tb_c_req = 1'b0;
    repeat (10)
      copy_step(1'b0);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    copy_reset();
    @(negedge clk);
    halt = 1'b0;
    if (rbuf_busy)
      fail("reference buffer busy after the flush");
    repeat (10) begin
      copy_drive(1'b0);
      #1;
      if (cs_freed != '0 || rv_valid || u_rbuf.macro_men[4])
        fail("copy port or RB4 active after the flush");
      copy_judge();
      @(posedge clk);
      copy_edge();
      @(negedge clk);
    end

    // the words flushed never reach RB4, and the read count starts again
    read_words = 4;
    read_asked = 0;
    returned = 0;
    while (returned < 28)
      copy_step(1'b1);
    read_words = 0;
    for (int j = 0; j < 4; j++)
      if (copy_shadow[copy_area(j)] !== old[j])
        fail($sformatf("copy word %0d changed by a flushed word", j));

    // all 14 credits held behind the coder, then a row through
    tb_c_req = 1'b1;
    row_values.delete();
    for (int i = 0; i < 64; i++)
      row_values.push_back($urandom_range(511));
    row_at = 0;
    repeat (20)
      copy_step(1'b1);
    if (credit != 0 || !store_valid || !pack_full)
      fail("14 credits after the flush did not fill the packer and the store");
    tb_c_req = 1'b0;
    while (row_at < 64 || credit < COPY_CREDITS)
      copy_step(1'b1);
    read_words = 10;
    read_asked = 0;
    returned = 0;
    while (returned < 70)
      copy_step(1'b1);
    read_words = 0;
  endtask

  // A row is offered while the partial last word of the row before still waits for RB4,
  // either in the store or in the packer behind a full word. Its first value waits for every
  // credit, so no value of either row may be lost.
  int overrun_cases = 0;
  int overrun_lost = 0;

  task automatic copy_overrun_test();
    miss_now = "copy_row_after_partial";
    timing_on = 0;
    for (int r = 1; r < 7; r++) begin
      for (int held = 0; held < 2; held++) begin
        int width;
        int prefix;
        int seen_before;
        int next [$];
        seen_before = errors + (miss_count.exists(miss_now) ? miss_count[miss_now] : 0);
        width = 64 * r;
        prefix = held ? 63 * r - 7 : 63 * r;
        row_values.delete();
        for (int i = 0; i < width; i++)
          row_values.push_back($urandom_range(511));
        for (int i = 0; i < 64; i++)
          next.push_back($urandom_range(511));
        row_rate = 100;
        row_at = 0;
        while (row_at < prefix)
          copy_step(1'b1);
        while (credit < COPY_CREDITS)
          copy_step(1'b0);

        tb_c_req = 1'b1;
        tb_c_addr = 11'(1024 + r);
        while (row_at < width)
          copy_step(1'b1);
        row_values = next;
        row_at = 0;
        for (int n = 0; n < 100 && credit > 0 && row_at < 64; n++)
          copy_step(1'b1);
        if (row_at != 0)
          copy_fail($sformatf("partial word of %0d held %s: %0d values of the next row sent before every credit was back",
                              r, held ? "in the packer" : "in the store", row_at));
        repeat (3)
          copy_step(1'b0);
        tb_c_req = 1'b0;
        for (int n = 0; n < 500 && (row_at < 64 || credit < COPY_CREDITS); n++)
          copy_step(1'b1);
        repeat (3)
          copy_step(1'b0);

        read_words = 10;
        read_asked = 0;
        returned = 0;
        for (int n = 0; n < 200 && returned < 70; n++)
          copy_step(1'b1);
        read_words = 0;
        if (returned != 70 || due_word.size() != 0 || credit != COPY_CREDITS || freed_values != sent_values)
          copy_fail($sformatf("partial word of %0d held %s: %0d values sent, %0d freed, %0d words not written, %0d of 70 values read back",
                              r, held ? "in the packer" : "in the store", sent_values, freed_values, due_word.size(), returned));

        overrun_cases++;
        if (errors + (miss_count.exists(miss_now) ? miss_count[miss_now] : 0) != seen_before)
          overrun_lost++;

        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        copy_reset();
        @(negedge clk);
      end
    end
    timing_on = 1;
    miss_now = "";
  endtask

  // read data against the shadow at the time of the grant
  always @(posedge clk) begin
    if (arb_mode) begin
      if (tb_c_req && rbc_gnt)
        arb_expect_c.push_back(shadow[tb_c_half][tb_c_addr]);
      if (rbq_req && rbq_gnt)
        arb_expect_q.push_back(shadow[rbq_half][rbq_addr]);
      if (rbc_rvalid && rbc_rdata !== arb_expect_c.pop_front())
        fail("coder read data wrong in arbitration");
      if (rbq_rvalid && rbq_rdata !== arb_expect_q.pop_front())
        fail("quantizer read data wrong in arbitration");
    end
  end

  // packet rules of the reference input, with the coder position driven here
  int rin_writes = 0;

  always @(posedge clk) begin
    if (rin_mode && rbw_req && rbw_gnt)
      rin_writes++;
  end

  task automatic expect_ref(input int half, input logic ok, input int index, input string what);
    repeat (3) @(posedge clk);
    if (ref_ok[half] !== ok || ok && ref_idx[half] != 10'(index))
      fail($sformatf("%s: ref_ok[%0d] = %0d idx %0d", what, half, ref_ok[half], ref_idx[half]));
  endtask

  task automatic rin_frame(input int w64, input int height);
    frame_cfg = '0;
    frame_cfg.width64 = 5'(w64);
    frame_cfg.height = 11'(height);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // a production start takes the reference that a half holds
  task automatic consume(input int half, input int index);
    @(negedge clk);
    prod_start = 1'b1;
    prod_half = 1'(half);
    prod_index = 10'(index);
    @(negedge clk);
    prod_start = 1'b0;
  endtask

  task automatic rin_test(input int k);
    int words;
    int mark;
    words = p_words[k];
    rin_mode = 1'b1;
    rin_frame(f_w64[p_frame[k]], 1080);
    half_busy = '0;
    tb_active = 1'b0;

    // restart discards words until tuser
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    mark = rin_writes;
    send_packet(k, words, 1'b0, 0);
    expect_ref(0, 1'b0, 0, "packet without tuser after restart");
    if (rin_writes != mark)
      fail("words written before tuser");

    // a tuser word abandons the packet and starts precinct 0 again
    send_packet(k, 7, 1'b1, 0, 1'b0);
    send_packet(k, words, 1'b1, 20);
    expect_ref(0, 1'b1, 0, "packet after a restarted one");

    // short and long packets unused, each holding its half
    send_packet(k, words - 1, 1'b0, 0);
    expect_ref(1, 1'b0, 0, "short packet");
    // the next packet for half 0 waits until a production start has taken its reference
    mark = rin_writes;
    fork
      send_packet(k, words + 5, 1'b0, 0);
      begin
        repeat (30) @(negedge clk);
        if (rin_writes != mark)
          fail("reference overwritten before its production start");
        consume(0, 0);
      end
    join
    expect_ref(0, 1'b0, 0, "long packet");
    if (rin_writes - mark != words)
      fail($sformatf("long packet wrote %0d words", rin_writes - mark));
    mark = rin_writes;
    fork
      send_packet(k, words, 1'b0, 0);
      begin
        repeat (30) @(negedge clk);
        if (rin_writes != mark)
          fail("packet written into a half held by a short packet");
        consume(1, 1);
      end
    join
    expect_ref(1, 1'b1, 3, "packet after wrong lengths");

    // refill behind a moving coder position on a busy half
    consume(0, 2);
    half_busy = 2'b01;
    tb_active = 1'b1;
    tb_rb_half = 1'b0;
    tb_rb_pos = 11'd0;
    mark = rin_writes;
    fork
      send_packet(k, words, 1'b0, 0);
      begin
        repeat (50) @(posedge clk);
        if (rin_writes != mark)
          fail("refill did not wait for the coder");
        for (int p = 0; p <= 1083; p += 3) begin
          @(negedge clk);
          tb_rb_pos = 11'(p);
        end
        @(negedge clk);
        tb_rb_pos = '1;
      end
    join
    expect_ref(0, 1'b1, 4, "refill behind the coder");

    // a production start on the half ends the packet being written
    half_busy = '0;
    tb_active = 1'b0;
    consume(1, 3);
    fork
      send_packet(k, words, 1'b0, 0);
      begin
        repeat (words / 2) @(posedge clk);
        @(negedge clk);
        prod_start = 1'b1;
        prod_half = 1'b1;
        prod_index = 10'd5;
        @(negedge clk);
        prod_start = 1'b0;
        mark = rin_writes;
      end
    join
    expect_ref(1, 1'b0, 5, "packet overtaken by production");
    if (rin_writes != mark)
      fail("words written after the production start");

    // production already started: the packet is dropped whole
    @(negedge clk);
    prod_start = 1'b1;
    prod_half = 1'b0;
    prod_index = 10'd6;
    @(negedge clk);
    prod_start = 1'b0;
    mark = rin_writes;
    send_packet(k, words, 1'b0, 0);
    expect_ref(0, 1'b0, 6, "packet after its production start");
    if (rin_writes != mark)
      fail("late packet written");

    // the frame's last packet closes the input until the next frame starts
    rin_frame(f_w64[p_frame[k]], 4);
    send_packet(k, words, 1'b1, 0);
    send_packet(k, words, 1'b0, 0);
    expect_ref(1, 1'b1, 1, "last packet of a frame");
    @(negedge clk);
    rin_tvalid = 1'b1;
    rin_tuser = 1'b1;
    rin_tlast = 1'b0;
    repeat (20) begin
      @(negedge clk);
      if (rin_tready)
        fail("rin_tready high after the frame's last packet");
    end
    rin_tvalid = 1'b0;
    rin_frame(f_w64[p_frame[k]], 4);
    send_packet(k, words, 1'b1, 0);
    expect_ref(0, 1'b1, 0, "first packet of the next frame");
    rin_mode = 1'b0;
  endtask

  // halt in the middle of a precinct, then recovery
  // with hold set, the sinks stop for the whole halt and the terminators go after it
  task automatic halt_test(input int k, input int after, input bit hold);
    int f;
    int stall_bs;
    int stall_rout;
    f = p_frame[k];
    allow_terminator = 1;
    pulse_frame(f);
    send_packet(k, p_words[k], 1'b1, 0);
    wait_ref(k);
    produce(k);
    done_total++;
    decide(k);
    repeat (after) @(posedge clk);
    @(negedge clk);
    halt = 1'b1;
    halt_beats_bs = 0;
    halt_beats_rout = 0;
    stall_bs = bs_stall;
    stall_rout = rout_stall;
    if (hold) begin
      bs_stall = 100;
      rout_stall = 100;
    end
    @(posedge clk);
    if (rin_tready)
      fail("rin_tready high in halt");
    repeat (40) @(posedge clk);
    if (cr_en || rbc_req && rbc_gnt || rbw_req && rbw_gnt)
      fail("macro access in halt");
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    repeat (5) @(negedge clk);
    half_busy = '0;
    if (ref_ok != 2'b00)
      fail("ref_ok survived the flush");
    if (coder_busy || rin_busy || rbuf_busy)
      fail("busy after flush");
    if (hold) begin
      halt = 1'b0;
      repeat (10) @(negedge clk);
      bs_stall = stall_bs;
      rout_stall = stall_rout;
    end
    repeat (40) @(posedge clk);
    if (halt_beats_bs > 2 || halt_beats_rout > 2)
      fail($sformatf("%0d bitstream and %0d reference beats in the halt", halt_beats_bs, halt_beats_rout));
    if (bs_queue.size() != 0 && bs_byte != 0 || rout_queue.size() != 0 && rout_word != 0)
      fail("halt left a packet open");
    if (bsout_busy || rout_busy)
      fail("output busy after the halt");
    bs_queue.delete();
    rout_queue.delete();
    bs_byte = 0;
    rout_word = 0;
    done_queue.delete();
    accept_cycles.delete();
    done_total--;
    @(negedge clk);
    halt = 1'b0;
    allow_terminator = 0;
  endtask

  always @(posedge clk) begin
    if (dec_valid && dec_ready)
      accept_cycles.push_back(cycle);
  end

  initial begin
    int k;
    void'($value$plusargs("misses=%s", misses));
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // whole frames, first without stalls
    for (int f = 0; f < frame_count; f++) begin
      bs_stall = f == 0 || f == 2 ? 0 : 30;
      rout_stall = f == 0 || f == 2 ? 0 : 25;
      quant_on = 0;
      repeat (5) @(posedge clk);
      quant_prc = f_first[f] + 1;
      if (f_w64[f] == 30)
        fork
          begin
            wait (ref_ok[1] == 1'b0);
            wait (ref_ok[1] && ref_idx[1] == 10'd1);
            quant_on = 1;
          end
        join_none
      run_frame(f, f == 0 ? 0 : 20);
      $display("frame %0d: width %0d, %0d precincts coded, %0d bitstream and %0d reference packets",
               f, 64 * f_w64[f], f_count[f], bs_packets, rout_packets);
    end
    quant_on = 0;
    for (int k2 = 0; k2 < f_first[frame_count - 1] + f_count[frame_count - 1]; k2++)
      $display("precinct %0d: width %0d, setting %0d, diff %0d, %0d groups, %0d bytes, coded in %0d cycles",
               k2, 64 * f_w64[p_frame[k2]], p_desc[k2][15:12], p_desc[k2][16], p_groups[k2], p_bytes[k2],
               coding_cycles[k2]);
    $display("packets ending with EOC %0d, of precincts marked last %0d", eoc_count, last_count);
    $display("refill writes behind the coder: %0d, quantizer reads %0d (refused %0d)",
             refill_behind, quant_reads, quant_refused);

    drops_seen = 0;
    hold_drop_test(0);
    $display("coding hold and drop: %0d quiet cycles checked, %0d drop_done", held_checked, drops_seen);
    if (drops_seen != 1)
      fail("no decision dropped");

    arbitration_test(40);
    $display("arbitration: %0d cycles with three ports and %0d with all four clients on RB4", arb_three, copy_four);
    $display("copy port: %0d rows, %0d words written (last lanes 1 to 6: %0d %0d %0d %0d %0d %0d), %0d read, addresses %0d to %0d",
             copy_rows, copy_words, copy_partial[1], copy_partial[2], copy_partial[3], copy_partial[4],
             copy_partial[5], copy_partial[6], copy_reads, copy_low, copy_high);
    $display("copy port: %0d cycles refused, %0d of them under halt, %0d cycles with three words asked",
             copy_refused, copy_halted, owed_three);
    $display("copy port: a row right behind a partial word lost values in %0d of %0d cases", overrun_lost, overrun_cases);
    if (arb_three < 50 || copy_four < 20 || copy_halted == 0 || owed_three == 0)
      fail("too few three-way and four-way requests, copy requests under halt or three words asked");
    if (copy_low != 59 || copy_high != 392 || copy_reads < 500)
      fail("the copy area was not covered");
    for (int n = 1; n < 7; n++)
      if (copy_partial[n] == 0)
        fail($sformatf("no row ended in a word of %0d values", n));

    rin_test(f_first[0]);
    $display("reference input rules checked, %0d writes", rin_writes);

    // halt with stalls at several points of the largest precinct
    bs_stall = 50;
    rout_stall = 50;
    k = f_first[2];
    halt_test(k, 100, 0);
    halt_test(k, 1700, 0);
    halt_test(k, 2400, 1);
    $display("halt: %0d bitstream and %0d reference terminators", terminators_bs, terminators_rout);
    if (terminators_bs == 0 || terminators_rout == 0)
      fail("halt test sent no terminator");

    // recovery after the halt
    bs_stall = 20;
    rout_stall = 20;
    run_frame(1, 10);

    foreach (miss_count[name])
      $display("listed miss %s seen %0d times", name, miss_count[name]);
    for (int i = 0, j = 0; i <= misses.len(); i++) begin
      if (i == misses.len() || misses[i] == ",") begin
        if (i > j && !miss_count.exists(misses.substr(j, i - 1)))
          fail($sformatf("listed miss %s no longer fails, so its row must go", misses.substr(j, i - 1)));
        j = i + 1;
      end
    end

    if (errors == 0 && bs_packets == coded && rout_packets == coded && coded > 0)
      $display("UNIT PASS");
    else begin
      $display("UNIT FAIL: %0d errors, %0d coded", errors, coded);
      $error("backend unit test failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("timeout");
    $finish;
  end

endmodule
