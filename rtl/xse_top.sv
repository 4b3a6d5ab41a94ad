module xse_top
  import xse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] vid_tdata,
  input  logic        vid_tvalid,
  output logic        vid_tready,
  input  logic        vid_tlast,
  input  logic        vid_tuser,

  input  logic [63:0] rin_tdata,
  input  logic        rin_tvalid,
  output logic        rin_tready,
  input  logic        rin_tlast,
  input  logic        rin_tuser,

  output logic [63:0] rout_tdata,
  output logic        rout_tvalid,
  input  logic        rout_tready,
  output logic        rout_tlast,
  output logic        rout_tuser,

  output logic [63:0] bs_tdata,
  output logic [7:0]  bs_tkeep,
  output logic        bs_tvalid,
  input  logic        bs_tready,
  output logic        bs_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  output logic        ring_sdo,
  input  logic        ring_upd,

  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  parameter int NUM_SETTINGS = 8;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;
  logic tap_core_rst_n;

  xse_rst_sync u_core_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  xse_rst_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_core_rst_n)
  );

  xse_rst_sync u_tap_rst_sync (
    .clk(tap_tck),
    .rst_in_n(tap_trst_n),
    .scan_mode(scan_mode),
    .rst_out_n(tap_core_rst_n)
  );

  // One stage a unit group spreads the core reset. Every stage releases in the same
  // cycle, one after the synchronizer, and keeps each reset net local enough for
  // recovery.
  logic front_rst_n;
  logic hdwt_rst_n;
  logic quant_rst_n;
  logic rc_rst_n;
  logic coder_rst_n;
  logic ref_rst_n;
  logic test_rst_n;

  xse_rst_stage u_front_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(front_rst_n));
  xse_rst_stage u_hdwt_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(hdwt_rst_n));
  xse_rst_stage u_quant_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(quant_rst_n));
  xse_rst_stage u_rc_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(rc_rst_n));
  xse_rst_stage u_coder_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(coder_rst_n));
  xse_rst_stage u_ref_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(ref_rst_n));
  xse_rst_stage u_test_rst (.clk(clk), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_out_n(test_rst_n));

  // control signals
  logic halt;
  logic flush;
  logic gate_force;
  logic restart;
  logic rin_restart;
  cfg_t cfg_pending;
  cfg_t ring_cfg;
  logic ring_cfg_valid;
  logic [101:0] status;
  logic frame_start;
  cfg_t frame_cfg;
  logic frame_open;
  logic frame_end;
  logic [9:0] frame_pairs;
  logic line_error;
  logic frame_force_intra;
  logic [1:0] half_busy;
  logic [1:0] code_hold;
  logic dec_held;
  logic [1:0] code_drop;
  logic drop_done;
  logic cs_valid;
  logic cs_read;
  logic cs_first;
  logic cs_last;
  logic [8:0] cs_data;
  logic [2:0] cs_freed;
  logic rv_valid;
  logic [8:0] rv_data;
  logic prod_start;
  logic prod_half;
  logic [9:0] prod_index;
  logic overrun;
  logic ref_missing;
  logic [1:0] ref_ok;
  logic [1:0] end_due;
  logic [1:0][9:0] ref_idx;
  logic [1:0] hm_free;
  logic hm_clear_req;
  logic hm_clear_done;
  logic bist_run;
  logic bist_active;
  logic mbist_start;
  logic mbist_done;
  logic out_quiet;

  // unit busy flags
  logic front_busy;
  logic vin_busy;
  logic vdwt_busy;
  logic lbuf_busy;
  logic hdwt_busy;
  logic dquant_busy;
  logic cbuf_busy;
  logic hbuf_busy;
  logic rc_busy;
  logic coder_busy;
  logic bsout_busy;
  logic rin_busy;
  logic rout_busy;
  logic rbuf_busy;
  logic mbist_busy;
  logic ctrl_busy;

  // root clock gates
  logic ctrl_clk;
  logic front_clk;
  logic hdwt_clk;
  logic dquant_clk;
  logic rc_clk;
  logic coder_clk;
  logic bsout_clk;
  logic rout_clk;
  logic mbist_clk;
  logic cbuf_clk;
  logic hbuf_clk;
  logic rbuf_clk;
  logic rin_clk;
  logic lb_mem_clk;
  logic cb_mem_clk;
  logic rb_mem_clk;
  logic hm_mem_clk;
  logic bist_clk;
  logic lb_mem_en;
  logic cb_mem_en;
  logic rb_mem_en;
  logic hm_mem_en;
  logic bist_clk_en;

  logic ln_valid;
  logic [1:0] co_valid;
  logic co_start;
  logic co_end;
  logic qz_done;
  logic dec_valid;
  logic chk_valid;
  logic rg_valid;

  // A unit's one-cycle pulses to other units keep its gate open for the edge that clears them.
  logic front_pulses;

  assign front_busy = vin_busy | vdwt_busy | lbuf_busy;
  assign front_pulses = frame_start | frame_open | frame_end | line_error | prod_start | overrun | ref_missing;

  xse_clkgate u_ctrl_gate (
    .clk(clk),
    .en(ctrl_busy),
    .test_en(scan_en),
    .gclk(ctrl_clk)
  );

  xse_clkgate u_front_gate (
    .clk(clk),
    .en(front_busy | front_pulses | vid_tvalid | restart | gate_force),
    .test_en(scan_en),
    .gclk(front_clk)
  );

  xse_clkgate u_hdwt_gate (
    .clk(clk),
    .en(hdwt_busy | ln_valid | gate_force),
    .test_en(scan_en),
    .gclk(hdwt_clk)
  );

  xse_clkgate u_dquant_gate (
    .clk(clk),
    .en(dquant_busy | qz_done | (|co_valid) | co_start | co_end | gate_force),
    .test_en(scan_en),
    .gclk(dquant_clk)
  );

  xse_clkgate u_rc_gate (
    .clk(clk),
    .en(rc_busy | hm_clear_done | qz_done | hm_clear_req | gate_force),
    .test_en(scan_en),
    .gclk(rc_clk)
  );

  // The coder wakes for an offered last beat rather than for its handshake, because the
  // ready inputs arrive too late for the gate enable.
  logic end_offered;

  assign end_offered = (bs_tvalid & bs_tlast) | (rout_tvalid & rout_tlast);

  assert property (@(posedge clk) disable iff (coder_rst_n !== 1'b1) (bs_end || rout_end) |-> end_offered);

  xse_clkgate u_coder_gate (
    .clk(clk),
    .en(coder_busy | cod_done | drop_done | (dec_valid & ~dec_held) | end_offered | gate_force),
    .test_en(scan_en),
    .gclk(coder_clk)
  );

  xse_clkgate u_bsout_gate (
    .clk(clk),
    .en(bsout_busy | bs_end | chk_valid | gate_force),
    .test_en(scan_en),
    .gclk(bsout_clk)
  );

  xse_clkgate u_rout_gate (
    .clk(clk),
    .en(rout_busy | rout_end | rg_valid | gate_force),
    .test_en(scan_en),
    .gclk(rout_clk)
  );

  xse_clkgate u_mbist_gate (
    .clk(clk),
    .en(mbist_busy | mbist_done | mbist_start | gate_force),
    .test_en(scan_en),
    .gclk(mbist_clk)
  );

  // the buffers' own logic and the reference input wake for a request or a pulse they follow
  xse_clkgate u_cbuf_gate (
    .clk(clk),
    .en(cbuf_busy | cw_en | cr_en | gate_force),
    .test_en(scan_en),
    .gclk(cbuf_clk)
  );

  xse_clkgate u_hbuf_gate (
    .clk(clk),
    .en(hbuf_busy | hu_rd_en | hu_wr_en | hs_rd_en | hs_clr_en | gate_force),
    .test_en(scan_en),
    .gclk(hbuf_clk)
  );

  xse_clkgate u_rbuf_gate (
    .clk(clk),
    .en(rbuf_busy | rbq_req | rbc_req | rbw_req | cs_valid | gate_force),
    .test_en(scan_en),
    .gclk(rbuf_clk)
  );

  xse_clkgate u_rin_gate (
    .clk(clk),
    .en(rin_busy | (rin_tvalid & rin_tready) | frame_start | prod_start | rin_restart | gate_force),
    .test_en(scan_en),
    .gclk(rin_clk)
  );

  // memory groups, each under its own gate so that no user loses an access to another's gate
  xse_clkgate u_lb_gate (
    .clk(clk),
    .en(lb_mem_en),
    .test_en(scan_en),
    .gclk(lb_mem_clk)
  );

  xse_clkgate u_cb_gate (
    .clk(clk),
    .en(cb_mem_en),
    .test_en(scan_en),
    .gclk(cb_mem_clk)
  );

  xse_clkgate u_rb_gate (
    .clk(clk),
    .en(rb_mem_en),
    .test_en(scan_en),
    .gclk(rb_mem_clk)
  );

  xse_clkgate u_hm_gate (
    .clk(clk),
    .en(hm_mem_en),
    .test_en(scan_en),
    .gclk(hm_mem_clk)
  );

  xse_clkgate u_bist_gate (
    .clk(clk),
    .en(bist_clk_en),
    .test_en(scan_en),
    .gclk(bist_clk)
  );

  // BIST bundles
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [13:0][63:0] bist_dout;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [7:0]  bist_a_addr;
  logic [31:0] bist_a_din;
  logic [1:0][31:0] bist_a_dout;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_b_addr;
  logic [31:0] bist_b_din;
  logic [1:0][31:0] bist_b_dout;
  logic [15:0] bist_fail_map;

  // video input, vertical transform and line buffer
  logic [2:0]  lb_phase;
  logic        lb_wr_en;
  logic [1:0]  lb_wr_macro;
  logic [8:0]  lb_wr_addr;
  logic [63:0] lb_wr_data;
  logic [2:0]  lb_rd_en;
  logic [2:0][8:0] lb_rd_addr;
  logic        hp_wr_en;
  logic [1:0]  hp_wr_macro;
  logic [8:0]  hp_wr_addr;
  logic [62:0] hp_wr_data;
  logic [2:0][63:0] lb_rd_data;
  logic [2:0]  wp_seq;
  logic        wp_odd;
  logic [7:0]  wp_luma;
  logic [6:0]  wp_chroma;
  logic        cut_valid;
  logic [2:0]  cut_seq;
  logic        cut_full;
  logic [7:0]  cut_words;
  logic [2:0]  prod_seq;
  logic        prod_active;
  logic        prod_chroma;
  logic [7:0]  prod_luma_words;
  logic [6:0]  prod_chroma_words;

  xse_vin u_vin (
    .clk(front_clk),
    .rst_n(front_rst_n),
    .halt(halt),
    .flush(flush),
    .restart(restart),
    .busy(vin_busy),
    .vid_tdata(vid_tdata),
    .vid_tvalid(vid_tvalid),
    .vid_tready(vid_tready),
    .vid_tlast(vid_tlast),
    .vid_tuser(vid_tuser),
    .cfg_pending(cfg_pending),
    .frame_start(frame_start),
    .frame_cfg(frame_cfg),
    .frame_open(frame_open),
    .frame_end(frame_end),
    .frame_pairs(frame_pairs),
    .line_error(line_error),
    .phase(lb_phase),
    .wr_en(lb_wr_en),
    .wr_macro(lb_wr_macro),
    .wr_addr(lb_wr_addr),
    .wr_data(lb_wr_data),
    .wp_seq(wp_seq),
    .wp_odd(wp_odd),
    .wp_luma(wp_luma),
    .wp_chroma(wp_chroma),
    .cut_valid(cut_valid),
    .cut_seq(cut_seq),
    .cut_full(cut_full),
    .cut_words(cut_words),
    .prod_seq(prod_seq),
    .prod_active(prod_active),
    .prod_chroma(prod_chroma),
    .prod_luma_words(prod_luma_words),
    .prod_chroma_words(prod_chroma_words)
  );

  logic [11:0] ln_data0;
  logic [11:0] ln_data1;
  logic        ln_ready;
  logic        ln_first;
  logic        ln_last;
  logic        ln_chroma;
  prc_t        ln_prc;

  xse_vdwt u_vdwt (
    .clk(front_clk),
    .rst_n(front_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(vdwt_busy),
    .frame_open(frame_open),
    .frame_cfg(frame_cfg),
    .frame_end(frame_end),
    .frame_pairs(frame_pairs),
    .frame_force_intra(frame_force_intra),
    .wp_seq(wp_seq),
    .wp_odd(wp_odd),
    .wp_luma(wp_luma),
    .wp_chroma(wp_chroma),
    .cut_valid(cut_valid),
    .cut_seq(cut_seq),
    .cut_full(cut_full),
    .cut_words(cut_words),
    .prod_seq(prod_seq),
    .prod_active(prod_active),
    .prod_chroma(prod_chroma),
    .prod_luma_words(prod_luma_words),
    .prod_chroma_words(prod_chroma_words),
    .half_busy(half_busy),
    .ref_ok(ref_ok),
    .ref_idx(ref_idx),
    .prod_start(prod_start),
    .prod_half(prod_half),
    .prod_index(prod_index),
    .end_due(end_due),
    .overrun(overrun),
    .ref_missing(ref_missing),
    .code_hold(code_hold),
    .code_drop(code_drop),
    .drop_done(drop_done),
    .hm_free(hm_free),
    .cs_valid(cs_valid),
    .cs_read(cs_read),
    .cs_first(cs_first),
    .cs_last(cs_last),
    .cs_data(cs_data),
    .cs_freed(cs_freed),
    .rv_valid(rv_valid),
    .rv_data(rv_data),
    .phase(lb_phase),
    .rd_en(lb_rd_en),
    .rd_addr(lb_rd_addr),
    .hp_wr_en(hp_wr_en),
    .hp_wr_macro(hp_wr_macro),
    .hp_wr_addr(hp_wr_addr),
    .hp_wr_data(hp_wr_data),
    .rd_data(lb_rd_data),
    .ln_valid(ln_valid),
    .ln_ready(ln_ready),
    .ln_data0(ln_data0),
    .ln_data1(ln_data1),
    .ln_first(ln_first),
    .ln_last(ln_last),
    .ln_chroma(ln_chroma),
    .ln_prc(ln_prc)
  );

  xse_lbuf u_lbuf (
    .clk(front_clk),
    .rst_n(front_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(lbuf_busy),
    .phase(lb_phase),
    .wr_en(lb_wr_en),
    .wr_macro(lb_wr_macro),
    .wr_addr(lb_wr_addr),
    .wr_data(lb_wr_data),
    .rd_en(lb_rd_en),
    .rd_addr(lb_rd_addr),
    .hp_wr_en(hp_wr_en),
    .hp_wr_macro(hp_wr_macro),
    .hp_wr_addr(hp_wr_addr),
    .hp_wr_data(hp_wr_data),
    .rd_data(lb_rd_data),
    .mem_clk(lb_mem_clk),
    .mem_en(lb_mem_en),
    .scan_mode(scan_mode),
    .bist_clk(bist_clk),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout[2:0])
  );

  // horizontal transform
  logic        co_ready;
  logic [11:0] co_data0;
  logic [11:0] co_data1;
  logic [4:0]  co_band0;
  logic [4:0]  co_band1;
  logic [9:0]  co_pos0;
  logic [9:0]  co_pos1;
  prc_t        co_prc;

  xse_hdwt u_hdwt (
    .clk(hdwt_clk),
    .rst_n(hdwt_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(hdwt_busy),
    .ln_valid(ln_valid),
    .ln_ready(ln_ready),
    .ln_data0(ln_data0),
    .ln_data1(ln_data1),
    .ln_first(ln_first),
    .ln_last(ln_last),
    .ln_chroma(ln_chroma),
    .ln_prc(ln_prc),
    .co_valid(co_valid),
    .co_ready(co_ready),
    .co_data0(co_data0),
    .co_data1(co_data1),
    .co_band0(co_band0),
    .co_band1(co_band1),
    .co_pos0(co_pos0),
    .co_pos1(co_pos1),
    .co_start(co_start),
    .co_end(co_end),
    .co_prc(co_prc)
  );

  // dual quantizer with the coefficient buffer and histogram memory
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
  logic        cr_en;
  logic        cr_half;
  logic [10:0] cr_addr;
  logic [63:0] cr_data;
  logic        cr_valid;
  logic        hu_half;
  logic        hu_rd_en;
  logic [7:0]  hu_rd_addr;
  logic [31:0] hu_rd_data;
  logic        hu_wr_en;
  logic [7:0]  hu_wr_addr;
  logic [31:0] hu_wr_data;
  logic        hs_half;
  logic        hs_rd_en;
  logic [7:0]  hs_rd_addr;
  logic [31:0] hs_rd_data;
  logic        hs_clr_en;
  logic [7:0]  hs_clr_addr;
  prc_t        qz_prc;

  xse_dquant u_dquant (
    .clk(dquant_clk),
    .rst_n(quant_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(dquant_busy),
    .co_valid(co_valid),
    .co_ready(co_ready),
    .co_data0(co_data0),
    .co_data1(co_data1),
    .co_band0(co_band0),
    .co_band1(co_band1),
    .co_pos0(co_pos0),
    .co_pos1(co_pos1),
    .co_start(co_start),
    .co_end(co_end),
    .co_prc(co_prc),
    .rbq_req(rbq_req),
    .rbq_gnt(rbq_gnt),
    .rbq_half(rbq_half),
    .rbq_addr(rbq_addr),
    .rbq_rdata(rbq_rdata),
    .rbq_rvalid(rbq_rvalid),
    .cw_en(cw_en),
    .cw_half(cw_half),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .hu_half(hu_half),
    .hu_rd_en(hu_rd_en),
    .hu_rd_addr(hu_rd_addr),
    .hu_rd_data(hu_rd_data),
    .hu_wr_en(hu_wr_en),
    .hu_wr_addr(hu_wr_addr),
    .hu_wr_data(hu_wr_data),
    .qz_done(qz_done),
    .qz_prc(qz_prc)
  );

  // the buffers' own logic and their macros each under a gate of their own
  xse_cbuf u_cbuf (
    .clk(cbuf_clk),
    .rst_n(quant_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(cbuf_busy),
    .cw_en(cw_en),
    .cw_half(cw_half),
    .cw_addr(cw_addr),
    .cw_data(cw_data),
    .cr_en(cr_en),
    .cr_half(cr_half),
    .cr_addr(cr_addr),
    .cr_data(cr_data),
    .cr_valid(cr_valid),
    .mem_clk(cb_mem_clk),
    .mem_en(cb_mem_en),
    .scan_mode(scan_mode),
    .bist_clk(bist_clk),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout[8:3])
  );

  xse_hbuf u_hbuf (
    .clk(hbuf_clk),
    .rst_n(quant_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(hbuf_busy),
    .hu_half(hu_half),
    .hu_rd_en(hu_rd_en),
    .hu_rd_addr(hu_rd_addr),
    .hu_rd_data(hu_rd_data),
    .hu_wr_en(hu_wr_en),
    .hu_wr_addr(hu_wr_addr),
    .hu_wr_data(hu_wr_data),
    .hs_half(hs_half),
    .hs_rd_en(hs_rd_en),
    .hs_rd_addr(hs_rd_addr),
    .hs_rd_data(hs_rd_data),
    .hs_clr_en(hs_clr_en),
    .hs_clr_addr(hs_clr_addr),
    .mem_clk(hm_mem_clk),
    .mem_en(hm_mem_en),
    .scan_mode(scan_mode),
    .bist_clk(bist_clk),
    .bist_en(bist_en),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_dout(bist_a_dout),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din),
    .bist_b_dout(bist_b_dout)
  );

  // rate controller
  logic        dec_ready;
  prc_t        dec_prc;
  logic [3:0]  dec_setting;
  logic        dec_diff;
  logic [3:0][12:0] dec_cbytes;
  logic [3:0][14:0] dec_dbytes;
  logic        dec_budget_err;

  // the coder and the rate controller sleep while a decision waits for its precinct's next pair
  assign dec_held = dec_valid & ~dec_prc.last & code_hold[dec_prc.half] & ~code_drop[dec_prc.half];

  xse_rc #(
    .NUM_SETTINGS(NUM_SETTINGS)
  ) u_rc (
    .clk(rc_clk),
    .rst_n(rc_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(rc_busy),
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

  // coder, packer and reference streams
  logic        rbc_req;
  logic        rbc_half;
  logic [10:0] rbc_addr;
  logic        rbc_gnt;
  logic [63:0] rbc_rdata;
  logic        rbc_rvalid;
  logic [10:0] cod_rb_pos;
  logic        cod_rb_half;
  logic        cod_active;
  logic        chk_ready;
  logic [63:0] chk_data;
  logic [6:0]  chk_len;
  logic        chk_align;
  logic        chk_last;
  logic        bs_end;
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

  xse_coder u_coder (
    .clk(coder_clk),
    .rst_n(coder_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(coder_busy),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_prc(dec_prc),
    .dec_setting(dec_setting),
    .dec_diff(dec_diff),
    .dec_cbytes(dec_cbytes),
    .dec_dbytes(dec_dbytes),
    .dec_budget_err(dec_budget_err),
    .code_hold(code_hold),
    .code_drop(code_drop),
    .drop_done(drop_done),
    .cr_en(cr_en),
    .cr_half(cr_half),
    .cr_addr(cr_addr),
    .cr_data(cr_data),
    .cr_valid(cr_valid),
    .rbc_req(rbc_req),
    .rbc_half(rbc_half),
    .rbc_addr(rbc_addr),
    .rbc_gnt(rbc_gnt),
    .rbc_rdata(rbc_rdata),
    .rbc_rvalid(rbc_rvalid),
    .cod_rb_pos(cod_rb_pos),
    .cod_rb_half(cod_rb_half),
    .cod_active(cod_active),
    .chk_valid(chk_valid),
    .chk_ready(chk_ready),
    .chk_data(chk_data),
    .chk_len(chk_len),
    .chk_align(chk_align),
    .chk_last(chk_last),
    .bs_end(bs_end),
    .rg_valid(rg_valid),
    .rg_ready(rg_ready),
    .rg_data(rg_data),
    .rg_user(rg_user),
    .rg_last(rg_last),
    .rout_end(rout_end),
    .cod_done(cod_done),
    .cod_half(cod_half),
    .cod_prc(cod_prc),
    .cod_setting(cod_setting),
    .cod_diff(cod_diff),
    .cod_budget_err(cod_budget_err)
  );

  xse_bsout u_bsout (
    .clk(bsout_clk),
    .rst_n(coder_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(bsout_busy),
    .chk_valid(chk_valid),
    .chk_ready(chk_ready),
    .chk_data(chk_data),
    .chk_len(chk_len),
    .chk_align(chk_align),
    .chk_last(chk_last),
    .bs_end(bs_end),
    .bs_tdata(bs_tdata),
    .bs_tkeep(bs_tkeep),
    .bs_tvalid(bs_tvalid),
    .bs_tready(bs_tready),
    .bs_tlast(bs_tlast)
  );

  xse_rout u_rout (
    .clk(rout_clk),
    .rst_n(coder_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(rout_busy),
    .rg_valid(rg_valid),
    .rg_ready(rg_ready),
    .rg_data(rg_data),
    .rg_user(rg_user),
    .rg_last(rg_last),
    .rout_end(rout_end),
    .rout_tdata(rout_tdata),
    .rout_tvalid(rout_tvalid),
    .rout_tready(rout_tready),
    .rout_tlast(rout_tlast),
    .rout_tuser(rout_tuser)
  );

  logic        rbw_req;
  logic        rbw_half;
  logic [10:0] rbw_addr;
  logic [63:0] rbw_data;
  logic        rbw_gnt;

  xse_rin u_rin (
    .clk(rin_clk),
    .rst_n(ref_rst_n),
    .halt(halt),
    .flush(flush),
    .restart(rin_restart),
    .busy(rin_busy),
    .rin_tdata(rin_tdata),
    .rin_tvalid(rin_tvalid),
    .rin_tready(rin_tready),
    .rin_tlast(rin_tlast),
    .rin_tuser(rin_tuser),
    .frame_start(frame_start),
    .frame_cfg(frame_cfg),
    .prod_start(prod_start),
    .prod_half(prod_half),
    .prod_index(prod_index),
    .end_due(end_due),
    .half_busy(half_busy),
    .cod_active(cod_active),
    .cod_rb_half(cod_rb_half),
    .cod_rb_pos(cod_rb_pos),
    .rbw_req(rbw_req),
    .rbw_half(rbw_half),
    .rbw_addr(rbw_addr),
    .rbw_data(rbw_data),
    .rbw_gnt(rbw_gnt),
    .ref_ok(ref_ok),
    .ref_idx(ref_idx)
  );

  xse_rbuf u_rbuf (
    .clk(rbuf_clk),
    .rst_n(ref_rst_n),
    .halt(halt),
    .flush(flush),
    .busy(rbuf_busy),
    .rbq_req(rbq_req),
    .rbq_half(rbq_half),
    .rbq_addr(rbq_addr),
    .rbq_gnt(rbq_gnt),
    .rbq_rdata(rbq_rdata),
    .rbq_rvalid(rbq_rvalid),
    .rbc_req(rbc_req),
    .rbc_half(rbc_half),
    .rbc_addr(rbc_addr),
    .rbc_gnt(rbc_gnt),
    .rbc_rdata(rbc_rdata),
    .rbc_rvalid(rbc_rvalid),
    .rbw_req(rbw_req),
    .rbw_half(rbw_half),
    .rbw_addr(rbw_addr),
    .rbw_data(rbw_data),
    .rbw_gnt(rbw_gnt),
    .cs_valid(cs_valid),
    .cs_read(cs_read),
    .cs_first(cs_first),
    .cs_last(cs_last),
    .cs_data(cs_data),
    .cs_freed(cs_freed),
    .rv_valid(rv_valid),
    .rv_data(rv_data),
    .mem_clk(rb_mem_clk),
    .mem_en(rb_mem_en),
    .scan_mode(scan_mode),
    .bist_clk(bist_clk),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout[13:9])
  );

  // the packer and reference output have had two cycles of halt to offer their closing beats
  logic [1:0] halt_age;

  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n)
      halt_age <= '0;
    else if (!halt)
      halt_age <= '0;
    else if (halt_age != 2'd3)
      halt_age <= halt_age + 2'd1;
  end

  assign out_quiet = (halt_age == 2'd3) && !bs_tvalid && !rout_tvalid;

  // precinct control
  xse_ctrl u_ctrl (
    .clk(ctrl_clk),
    .rst_n(test_rst_n),
    .ring_cfg(ring_cfg),
    .ring_cfg_valid(ring_cfg_valid),
    .cfg_pending(cfg_pending),
    .frame_start(frame_start),
    .frame_cfg(frame_cfg),
    .frame_force_intra(frame_force_intra),
    .restart(restart),
    .rin_restart(rin_restart),
    .prod_start(prod_start),
    .prod_half(prod_half),
    .cod_done(cod_done),
    .cod_half(cod_half),
    .cod_setting(cod_setting),
    .cod_diff(cod_diff),
    .cod_budget_err(cod_budget_err),
    .hm_free(hm_free),
    .half_busy(half_busy),
    .overrun(overrun),
    .ref_missing(ref_missing),
    .line_error(line_error),
    .status(status),
    .hm_clear_req(hm_clear_req),
    .hm_clear_done(hm_clear_done),
    .bist_run(bist_run),
    .out_quiet(out_quiet),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .bist_active(bist_active),
    .halt(halt),
    .flush(flush),
    .gate_force(gate_force),
    .busy(ctrl_busy)
  );

  // configuration ring
  xse_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_upd(ring_upd),
    .clk(clk),
    .rst_n(test_rst_n),
    .test_en(scan_en),
    .cfg_pending(ring_cfg),
    .cfg_received(ring_cfg_valid),
    .status(status)
  );

  // BIST data register and controller
  xse_tap u_tap (
    .tap_tck(tap_tck),
    .tap_trst_n(tap_core_rst_n),
    .tap_sel(tap_sel),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .clk(clk),
    .rst_n(test_rst_n),
    .test_en(scan_en),
    .bist_run(bist_run),
    .bist_active(bist_active),
    .bist_fail_map(bist_fail_map)
  );

  xse_mbist u_mbist (
    .clk(mbist_clk),
    .rst_n(test_rst_n),
    .start(mbist_start),
    .done(mbist_done),
    .busy(mbist_busy),
    .fail_map(bist_fail_map),
    .bist_clk_en(bist_clk_en),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_dout(bist_dout),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_dout(bist_a_dout),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din),
    .bist_b_dout(bist_b_dout)
  );

endmodule
