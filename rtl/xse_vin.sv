module xse_vin
  import xse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic        flush,
  input  logic        restart,
  output logic        busy,

  input  logic [15:0] vid_tdata,
  input  logic        vid_tvalid,
  output logic        vid_tready,
  input  logic        vid_tlast,
  input  logic        vid_tuser,

  input  cfg_t        cfg_pending,
  output logic        frame_start,
  output cfg_t        frame_cfg,
  output logic        frame_open,
  output logic        frame_end,
  output logic [9:0]  frame_pairs,
  output logic        line_error,

  input  logic [2:0]  phase,
  output logic        wr_en,
  output logic [1:0]  wr_macro,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic [2:0]  wp_seq,
  output logic        wp_odd,
  output logic [7:0]  wp_luma,
  output logic [6:0]  wp_chroma,
  output logic        cut_valid,
  output logic [2:0]  cut_seq,
  output logic        cut_full,
  output logic [7:0]  cut_words,

  input  logic [2:0]  prod_seq,
  input  logic        prod_active,
  input  logic        prod_chroma,
  input  logic [7:0]  prod_luma_words,
  input  logic [6:0]  prod_chroma_words
);

  typedef struct packed {
    logic [2:0] seq;
    logic       odd;
    logic       chroma;
    logic [7:0] word;
    logic       eol;
  } tag_t;

  logic        in_frame;
  logic [10:0] beat;
  logic [10:0] line;
  logic [9:0]  luma_beats;
  logic [10:0] last_beat;
  logic [10:0] last_line;
  logic [2:0]  seq;
  logic        odd;

  logic [63:0] asm_data;
  logic [2:0]  asm_count;
  tag_t        asm_tag;
  logic        asm_old;

  logic        pend_valid;
  logic [63:0] pend_data;
  tag_t        pend_tag;
  logic        wr_go;

  logic        cut_req;
  logic        hold;

  // beat classification
  logic        take;
  logic        start;
  logic        cut;
  logic        bad_last;
  logic        store;
  logic        at_last;
  logic        line_done;
  logic        frame_done;

  assign take = vid_tvalid & vid_tready;

  always_comb begin
    start = 1'b0;
    cut = 1'b0;
    bad_last = 1'b0;
    store = 1'b0;
    if (restart) begin
      cut = in_frame;
    end else if (take) begin
      if (vid_tuser) begin
        cut = in_frame;
        start = cfg_pending.enable;
      end
      store = start | (in_frame & ~vid_tuser);
    end

    // a frame's first beat is never the last of its line
    at_last = ~start & beat == last_beat;
    if (store & (vid_tlast != at_last)) begin
      bad_last = 1'b1;
      store = 1'b0;
    end
    line_done = store & vid_tlast;
    frame_done = line_done & line == last_line;
  end

  // word assembly and hand-over
  logic        move;
  logic        asm_full;
  logic [2:0]  asm_count_d;
  logic [1:0]  asm_slot;
  logic        asm_old_d;
  logic        pend_valid_d;
  tag_t        pend_tag_d;
  tag_t        word_tag;
  logic        cut_req_d;
  logic        wr_go_d;
  logic        allowed;
  logic [2:0]  ahead;
  logic        luma_read;
  logic        chroma_read;

  assign asm_full = asm_count == 3'd4;
  assign move = asm_full & (~pend_valid | wr_go) & (~cut_req | asm_old);

  always_comb begin
    word_tag.seq = seq;
    word_tag.odd = odd;
    word_tag.chroma = beat >= {1'b0, luma_beats};
    word_tag.word = word_tag.chroma ? 8'((beat - {1'b0, luma_beats}) >> 2) : 8'(beat >> 2);
    word_tag.eol = at_last;

    asm_count_d = asm_count;
    asm_old_d = asm_old;
    if (move) begin
      asm_count_d = '0;
      asm_old_d = 1'b0;
    end
    if (cut | start) begin
      if (~asm_full | move)
        asm_count_d = '0;
      else
        asm_old_d = 1'b1;
    end
    asm_slot = asm_count_d[1:0];
    if (store)
      asm_count_d = asm_count_d + 3'd1;

    pend_valid_d = pend_valid & ~wr_go;
    pend_tag_d = pend_tag;
    if (move) begin
      pend_valid_d = 1'b1;
      pend_tag_d = asm_tag;
    end

    cut_req_d = cut_req | cut | bad_last;
    if (cut_req & ~pend_valid & ~wr_go & ~asm_old)
      cut_req_d = cut | bad_last;
  end

  // write permission against the production position
  always_comb begin
    ahead = pend_tag_d.seq - prod_seq;
    luma_read = prod_active & (prod_chroma | prod_luma_words > pend_tag_d.word);
    chroma_read = prod_active & prod_chroma & ({1'b0, prod_chroma_words} > pend_tag_d.word);
    if (pend_tag_d.chroma)
      allowed = ahead == 3'd0 | ahead == 3'd1 | (ahead == 3'd2 & chroma_read);
    else if (pend_tag_d.odd)
      allowed = ahead == 3'd0 | (ahead == 3'd1 & luma_read);
    else
      allowed = ahead == 3'd0 | ahead == 3'd1 | (ahead == 3'd2 & luma_read);
    wr_go_d = (phase == 3'd3 | phase == 3'd7) & pend_valid_d & allowed & ~hold & ~halt & ~flush;
  end

  // beat side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat <= '0;
      line <= '0;
      luma_beats <= '0;
      last_beat <= '0;
      last_line <= '0;
      seq <= '0;
      odd <= 1'b0;
      asm_count <= '0;
      asm_old <= 1'b0;
      frame_start <= 1'b0;
      frame_open <= 1'b0;
      frame_end <= 1'b0;
      frame_pairs <= '0;
      line_error <= 1'b0;
      vid_tready <= 1'b0;
    end else if (flush) begin
      in_frame <= 1'b0;
      beat <= '0;
      line <= '0;
      seq <= '0;
      odd <= 1'b0;
      asm_count <= '0;
      asm_old <= 1'b0;
      frame_start <= 1'b0;
      frame_open <= 1'b0;
      frame_end <= 1'b0;
      line_error <= 1'b0;
      vid_tready <= 1'b0;
    end else begin
      frame_start <= start;
      frame_open <= line_done & line == 11'd1;
      frame_end <= cut | bad_last | frame_done;
      line_error <= bad_last;
      if (cut)
        frame_pairs <= line[10:1];
      else if (bad_last)
        frame_pairs <= start ? '0 : line[10:1];
      else if (frame_done)
        frame_pairs <= frame_cfg.height[10:1];

      if (start) begin
        in_frame <= 1'b1;
        luma_beats <= {cfg_pending.width64, 5'd0};
        last_beat <= {1'b0, cfg_pending.width64, 5'd0} + {2'b0, cfg_pending.width64, 4'd0} - 11'd1;
        last_line <= cfg_pending.height - 11'd1;
      end
      if (start | cut)
        odd <= 1'b0;

      if (start) begin
        beat <= 11'd1;
        line <= '0;
      end else if (store) begin
        beat <= beat + 11'd1;
      end
      if (line_done) begin
        beat <= '0;
        line <= line + 11'd1;
        odd <= ~word_tag.odd;
        if (word_tag.odd)
          seq <= seq + 3'd1;
      end
      if ((cut & ~start) | bad_last | frame_done)
        in_frame <= 1'b0;

      asm_count <= asm_count_d;
      asm_old <= asm_old_d;
      vid_tready <= ~halt & (asm_count_d != 3'd4 | ((~pend_valid_d | wr_go_d) & (~cut_req_d | asm_old_d)));
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      frame_cfg <= cfg_pending;
    if (store) begin
      // one write per slot, because a part-select write at a variable offset
      // is written out in netlists as a select at a negative offset, which
      // not every simulator reads as the standard does
      for (int slot = 0; slot < 4; slot++)
        if (asm_slot == 2'(slot))
          asm_data[16 * slot +: 16] <= vid_tdata;
      if (asm_count_d == 3'd4)
        asm_tag <= word_tag;
    end
    if (move)
      pend_data <= asm_data;
  end

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_tag <= '0;
      wr_go <= 1'b0;
      cut_req <= 1'b0;
      hold <= 1'b0;
      cut_valid <= 1'b0;
      cut_seq <= '0;
      cut_full <= 1'b0;
      cut_words <= '0;
      wp_seq <= '0;
      wp_odd <= 1'b0;
      wp_luma <= '0;
      wp_chroma <= '0;
    end else if (flush) begin
      pend_valid <= 1'b0;
      wr_go <= 1'b0;
      cut_req <= 1'b0;
      hold <= 1'b0;
      cut_valid <= 1'b0;
      wp_seq <= '0;
      wp_odd <= 1'b0;
      wp_luma <= '0;
      wp_chroma <= '0;
    end else begin
      pend_valid <= pend_valid_d;
      pend_tag <= pend_tag_d;
      wr_go <= wr_go_d;
      cut_req <= cut_req_d;

      if (wr_go) begin
        wp_seq <= pend_tag.seq;
        wp_odd <= pend_tag.odd;
        if (pend_tag.chroma)
          wp_chroma <= wp_chroma + 7'd1;
        else
          wp_luma <= wp_luma + 8'd1;
        if (pend_tag.eol) begin
          wp_seq <= pend_tag.seq + {2'b0, pend_tag.odd};
          wp_odd <= ~pend_tag.odd;
          wp_luma <= '0;
          wp_chroma <= '0;
        end
      end

      // a cut frame leaves a partial pair: restart the pair and keep its
      // slot from the new frame until the precinct before it is produced
      if (cut_req & ~pend_valid & ~wr_go & ~asm_old & (wp_odd | wp_luma != '0 | wp_chroma != '0)) begin
        hold <= 1'b1;
        cut_valid <= 1'b1;
        cut_seq <= wp_seq;
        cut_full <= wp_odd;
        cut_words <= wp_luma;
        wp_odd <= 1'b0;
        wp_luma <= '0;
        wp_chroma <= '0;
      end else if (hold & prod_seq == wp_seq) begin
        hold <= 1'b0;
        cut_valid <= 1'b0;
      end
    end
  end

  // line buffer address of the pending word
  always_comb begin
    wr_en = wr_go;
    wr_data = pend_data;
    if (pend_tag.chroma) begin
      wr_macro = pend_tag.seq[0] ? 2'd2 : 2'd1;
      wr_addr = {2'b0, pend_tag.word[6:0]} + (pend_tag.odd ? 9'd120 : 9'd0) + (pend_tag.seq[0] ? 9'd0 : 9'd240);
    end else if (pend_tag.odd) begin
      wr_macro = 2'd1;
      wr_addr = {1'b0, pend_tag.word};
    end else begin
      wr_macro = 2'd0;
      wr_addr = {1'b0, pend_tag.word} + (pend_tag.seq[0] ? 9'd240 : 9'd0);
    end
  end

  assign busy = asm_count != '0 | pend_valid | wr_go | cut_req | hold
              | frame_start | frame_open | frame_end | line_error;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) store |-> asm_count != 3'd4 | move);

endmodule
