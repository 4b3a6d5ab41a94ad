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
  logic        cp_valid = 1'b0;
  logic        cp_read = 1'b0;
  logic [8:0]  cp_addr = '0;
  logic [62:0] cp_data = '0;
  logic        cp_taken;
  logic        cpr_valid;
  logic [62:0] cpr_data;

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
    .cp_valid   (cp_valid),
    .cp_read    (cp_read),
    .cp_addr    (cp_addr),
    .cp_data    (cp_data),
    .cp_taken   (cp_taken),
    .cpr_valid  (cpr_valid),
    .cpr_data   (cpr_data),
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

  // copy client of RB4
  logic [62:0] copy_shadow [512];
  int          copy_credit = 2;
  bit          copy_q_read [$];
  int          copy_q_addr [$];
  logic [62:0] copy_q_data [$];
  logic [62:0] copy_expect [$];
  bit          copy_grant = 0;
  bit          copy_grant_q = 0;
  logic [2:0]  copy_back = '0;
  int          copy_granted = 0;
  int          copy_refused = 0;
  int          copy_returned = 0;
  int          copy_low = 512;
  int          copy_high = 0;
  int          copy_four = 0;

  function automatic int copy_area(input int j);
    return j < 197 ? 59 + j : 118 + j;
  endfunction

  // copy request at the falling edge
  task automatic copy_request(input bit read, input int addr, input logic [62:0] data);
    cp_valid = 1'b1;
    cp_read = read;
    cp_addr = 9'(addr);
    cp_data = data;
    copy_credit--;
    if (addr < copy_low)
      copy_low = addr;
    if (addr > copy_high)
      copy_high = addr;
  endtask

  // expected copy grant and its effect
  task automatic copy_judge();
    copy_grant = copy_q_read.size() != 0 && !halt && !(rbc_req && rbc_addr >= 1024) && !(rbq_req && rbq_addr >= 1024);
    if (cp_taken !== copy_grant_q)
      fail($sformatf("cp_taken %0d, expected %0d", cp_taken, copy_grant_q));
    if (copy_q_read.size() != 0 && !copy_grant)
      copy_refused++;
  endtask

  task automatic copy_edge();
    if (cp_taken)
      copy_credit++;
    if (cpr_valid) begin
      if (copy_expect.size() == 0)
        fail("copy read data without a read");
      else if (cpr_data !== copy_expect.pop_front())
        fail("copy read data wrong");
      copy_returned++;
    end
    if (cpr_valid !== copy_back[2])
      fail("copy read data not three cycles after its grant");
    copy_back = {copy_back[1:0], copy_grant && copy_q_read.size() != 0 && copy_q_read[0]};
    if (copy_grant) begin
      if (copy_q_read[0])
        copy_expect.push_back(copy_shadow[copy_q_addr[0]]);
      else
        copy_shadow[copy_q_addr[0]] = copy_q_data[0];
      void'(copy_q_read.pop_front());
      void'(copy_q_addr.pop_front());
      void'(copy_q_data.pop_front());
      copy_granted++;
    end
    if (cp_valid) begin
      if (copy_q_read.size() == 2)
        fail("copy request beyond the two queued");
      copy_q_read.push_back(cp_read);
      copy_q_addr.push_back(int'(cp_addr));
      copy_q_data.push_back(cp_data);
    end
    copy_grant_q = copy_grant;
  endtask

  // arbitration with all four clients of RB4 driven here
  logic [63:0] shadow [2][1083];
  logic [63:0] arb_expect_c [$];
  logic [63:0] arb_expect_q [$];
  int arb_three = 0;

  task automatic arbitration_test(input int cycles);
    bit c_done;
    bit q_done;
    bit w_done;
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

    // fill the copy area
    for (int j = 0; j < 275; j++) begin
      while (copy_credit == 0) begin
        cp_valid = 1'b0;
        #1;
        copy_judge();
        @(posedge clk);
        copy_edge();
        @(negedge clk);
      end
      copy_request(1'b0, copy_area(j), {$urandom, $urandom});
      #1;
      copy_judge();
      @(posedge clk);
      copy_edge();
      @(negedge clk);
      cp_valid = 1'b0;
    end

    c_done = 1;
    q_done = 1;
    w_done = 1;
    for (int n = 0; n < cycles; n++) begin
      cp_valid = 1'b0;
      if (copy_credit > 0 && $urandom_range(2) != 0) begin
        int j;
        case ($urandom_range(5))
          0: j = 0;
          1: j = 196;
          2: j = 197;
          3: j = 274;
          default: j = $urandom_range(274);
        endcase
        copy_request($urandom_range(1), copy_area(j), {$urandom, $urandom});
      end
      if (c_done) begin
        tb_c_req = $urandom_range(1);
        tb_c_half = 1'b0;
        tb_c_addr = $urandom_range(1) ? 11'(1024 + $urandom_range(58)) : 11'($urandom_range(511));
      end
      if (q_done) begin
        rbq_req = $urandom_range(1);
        rbq_half = 1'b1;
        rbq_addr = $urandom_range(1) ? 11'(1024 + $urandom_range(58)) : 11'($urandom_range(1023));
      end
      if (w_done) begin
        tb_w_req = $urandom_range(1);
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
      if (tb_c_req && rbq_req && tb_w_req && copy_q_read.size() != 0 && tb_c_addr >= 1024 && rbq_addr >= 1024
          && tb_w_addr >= 1024)
        copy_four++;
      if (tb_c_req && !rbc_gnt)
        fail("coder refused");
      if (rbq_req && (rbq_gnt == (tb_c_req && tb_c_addr >= 1024 && rbq_addr >= 1024)))
        fail("quantizer grant wrong");
      if (tb_w_req && (rbw_gnt == (tb_w_addr >= 1024 && (tb_c_req && tb_c_addr >= 1024 || rbq_req && rbq_addr >= 1024
                                                         || copy_q_read.size() != 0))))
        fail("write grant wrong");
      c_done = !tb_c_req || rbc_gnt;
      q_done = !rbq_req || rbq_gnt;
      w_done = !tb_w_req || rbw_gnt;
      @(posedge clk);
      copy_edge();
      if (tb_w_req && rbw_gnt)
        shadow[tb_w_half][tb_w_addr] = tb_w_data;
      @(negedge clk);
    end
    tb_c_req = 1'b0;
    rbq_req = 1'b0;
    tb_w_req = 1'b0;
    cp_valid = 1'b0;
    repeat (5) begin
      #1;
      copy_judge();
      @(posedge clk);
      copy_edge();
      @(negedge clk);
    end
    if (arb_expect_c.size() != 0 || arb_expect_q.size() != 0 || copy_expect.size() != 0 || copy_credit != 2)
      fail("reads without data or copy credits not returned");
    copy_flush_test();
    arb_mode = 1'b0;
  endtask

  // queued copy writes dropped by flush
  task automatic copy_flush_test();
    logic [62:0] old_a;
    logic [62:0] old_b;
    tb_c_req = 1'b1;
    tb_c_half = 1'b0;
    tb_c_addr = 11'd1030;
    old_a = copy_shadow[copy_area(5)];
    old_b = copy_shadow[copy_area(250)];
    copy_request(1'b0, copy_area(5), ~old_a);
    @(negedge clk);
    copy_request(1'b0, copy_area(250), ~old_b);
    @(negedge clk);
    cp_valid = 1'b0;
    halt = 1'b1;
    tb_c_req = 1'b0;
    repeat (10) begin
      @(negedge clk);
      if (cp_taken || cpr_valid)
        fail("copy granted under halt");
    end
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    @(negedge clk);
    halt = 1'b0;
    copy_q_read.delete();
    copy_q_addr.delete();
    copy_q_data.delete();
    copy_credit = 2;
    copy_grant_q = 0;
    copy_back = '0;
    if (rbuf_busy)
      fail("reference buffer busy after the flush");
    copy_request(1'b1, copy_area(5), '0);
    @(negedge clk);
    copy_request(1'b1, copy_area(250), '0);
    @(negedge clk);
    cp_valid = 1'b0;
    copy_expect.push_back(old_a);
    copy_expect.push_back(old_b);
    repeat (8) begin
      @(posedge clk);
      if (cp_taken)
        copy_credit++;
      if (cpr_valid) begin
        if (copy_expect.size() == 0 || cpr_data !== copy_expect.pop_front())
          fail("a copy write flushed from the queue reached RB4");
        copy_returned++;
      end
      @(negedge clk);
    end
    if (copy_expect.size() != 0 || copy_credit != 2)
      fail("copy reads after the flush not answered");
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

    arbitration_test(3000);
    $display("arbitration: %0d cycles with three ports and %0d with all four clients on RB4", arb_three, copy_four);
    $display("copy port: %0d requests granted, %0d cycles refused, %0d words read back, addresses %0d to %0d",
             copy_granted, copy_refused, copy_returned, copy_low, copy_high);
    if (arb_three < 50 || copy_four < 20)
      fail("too few three-way and four-way requests");
    if (copy_low != 59 || copy_high != 392 || copy_returned < 100)
      fail("the copy area was not covered");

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
