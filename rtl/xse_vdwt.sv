module xse_vdwt
  import xse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  input  logic             frame_open,
  input  cfg_t             frame_cfg,
  input  logic             frame_end,
  input  logic [9:0]       frame_pairs,
  input  logic             frame_force_intra,

  input  logic [2:0]       wp_seq,
  input  logic             wp_odd,
  input  logic [7:0]       wp_luma,
  input  logic [6:0]       wp_chroma,
  input  logic             cut_valid,
  input  logic [2:0]       cut_seq,
  input  logic             cut_full,
  input  logic [7:0]       cut_words,

  output logic [2:0]       prod_seq,
  output logic             prod_active,
  output logic             prod_chroma,
  output logic [7:0]       prod_luma_words,
  output logic [6:0]       prod_chroma_words,

  input  logic [1:0]       half_busy,
  input  logic [1:0]       ref_ok,
  input  logic [1:0][9:0]  ref_idx,
  output logic             prod_start,
  output logic             prod_half,
  output logic [9:0]       prod_index,
  output logic [1:0]       end_due,
  output logic             overrun,
  output logic             ref_missing,

  output logic [1:0]       code_hold,
  output logic [1:0]       code_drop,
  input  logic             drop_done,
  input  logic [1:0]       hm_free,

  output logic             cs_valid,
  output logic             cs_read,
  output logic             cs_first,
  output logic             cs_last,
  output logic [8:0]       cs_data,
  input  logic [2:0]       cs_freed,
  input  logic             rv_valid,
  input  logic [8:0]       rv_data,

  input  logic [2:0]       phase,
  output logic [2:0]       rd_en,
  output logic [2:0][8:0]  rd_addr,
  output logic             hp_wr_en,
  output logic [1:0]       hp_wr_macro,
  output logic [8:0]       hp_wr_addr,
  output logic [62:0]      hp_wr_data,
  input  logic [2:0][63:0] rd_data,

  output logic             ln_valid,
  input  logic             ln_ready,
  output logic [11:0]      ln_data0,
  output logic [11:0]      ln_data1,
  output logic             ln_first,
  output logic             ln_last,
  output logic             ln_chroma,
  output prc_t             ln_prc
);

  // frame and precinct state
  logic [9:0]  index;
  logic        end_valid;
  logic [9:0]  end_pairs;
  logic        next_valid;
  cfg_t        next_cfg;
  logic        next_force;
  logic        frame_force;
  logic        waited;
  logic        running;
  logic        run_first;
  logic        run_last;
  logic [4:0]  run_w64;

  // a middle precinct stays open until its next odd line has ended, and is
  // produced again, closed at its pair, when a cut ends the frame first
  logic        pending;
  logic        produced;
  logic        redo_due;
  logic        dropped;
  logic        redo;
  logic        redo_full;
  logic        redo_go;
  logic        begin_run;
  logic        copying;
  logic        hp_use;
  logic        dq_use;

  // read side
  logic [7:0]  rd_word;
  logic        rd_done;
  logic        c_todo;
  logic        c_slot;
  logic        c_chroma;
  logic [7:0]  c_word;
  logic [1:0]  q_used;
  logic        q_wr;
  logic [8:0]  hp_rd_word;
  logic [10:0] hp_rd_col;
  logic [1:0]  hp_used;
  logic [1:0]  hq_wr;

  // returning reads, three cycles from the request to the capture register
  logic [2:0]  ev_ab;
  logic [2:0]  ev_ab_sub;
  logic [2:0]  ev_ab_slot;
  logic [2:0]  ev_ab_chroma;
  logic [2:0]  ev_c;
  logic [2:0]  ev_c_chroma;
  logic [2:0]  ev_c_slot;
  logic [2:0]  ev_hp;
  logic [2:0]  ev_hp_low;
  logic [2:0][1:0] ev_hp_slot;

  // word queues
  logic [1:0][63:0] qa;
  logic [1:0][63:0] qb;
  logic [1:0][63:0] qc;
  logic [1:0]  q_ready;
  logic [2:0][62:0] hq;
  logic [2:0]  hq_ready;

  // copy of the high-pass row in RB4 and its read-back, one value a beat each way
  localparam logic [4:0] CS_CREDITS = 5'd14;
  logic [4:0]  cs_credit;
  logic [10:0] dr_col;
  logic [1:0]  dr_used;
  logic [1:0]  dr_wr;
  logic [2:0]  rv_lane;
  logic        dr_go;
  logic        copy_now;
  logic        cp_send;
  logic [2:0][62:0] dq;
  logic [2:0]  dq_ready;

  // column engine
  logic        q_rd;
  logic [1:0]  hq_rd;
  logic [2:0]  e_col;
  logic [2:0]  h_lane;
  logic [10:0] e_count;
  logic        e_chroma;
  logic        e_done;

  // pipeline
  logic        s1_valid;
  logic [7:0]  s1_x0;
  logic [7:0]  s1_x1;
  logic [7:0]  s1_mean;
  logic [8:0]  s1_dp;
  logic        s1_first;
  logic        s1_last;
  logic        s1_chroma;
  logic        s1_k0;
  logic        s2_valid;
  logic [7:0]  s2_x0;
  logic [7:0]  s2_x1;
  logic [8:0]  s2_d;
  logic [8:0]  s2_dp;
  logic        s2_first;
  logic        s2_last;
  logic        s2_chroma;
  logic        s2_k0;
  logic        s3_valid;
  logic [7:0]  s3_x0;
  logic [7:0]  s3_x1;
  logic [8:0]  s3_d;
  logic [8:0]  s3_t;
  logic        s3_first;
  logic        s3_last;
  logic        s3_chroma;

  // high-pass write
  logic [62:0] hw_data;
  logic [2:0]  hw_lane;
  logic [8:0]  hw_word;
  logic        hw_pend;
  logic [62:0] hw_pend_data;
  logic [8:0]  hw_pend_word;
  logic        hw_stuck;

  // availability of a line buffer word against the input write position
  function automatic logic written(input logic [2:0] s, input logic odd_line,
                                   input logic chroma, input logic [7:0] w);
    logic [2:0] ahead;
    logic result;
    ahead = wp_seq - s;
    if (ahead != 3'd0)
      result = ~ahead[2];
    else if (odd_line != wp_odd)
      result = wp_odd;
    else if (chroma)
      result = {1'b0, wp_chroma} > w;
    else
      result = wp_luma > w;
    return result;
  endfunction

  function automatic logic [8:0] even_addr(input logic slot, input logic [7:0] w);
    return {1'b0, w} + (slot ? 9'd240 : 9'd0);
  endfunction

  function automatic logic [8:0] chroma_addr(input logic pair_b, input logic cr, input logic [6:0] w);
    return {2'b0, w} + (cr ? 9'd120 : 9'd0) + (pair_b ? 9'd0 : 9'd240);
  endfunction

  // precinct start
  cfg_t        ctx_cfg;
  logic        ctx_force;
  logic [9:0]  limit;
  logic [2:0]  c_seq;
  logic        c_first;
  logic        start_last;
  logic        start_mid;
  logic        want;
  logic        want_q;
  logic        start_last_q;
  logic        start;
  logic        ref_bad;
  logic        done;
  logic        frame_over;
  logic        redo_start;

  always_comb begin
    ctx_cfg = index == '0 ? next_cfg : ln_prc.cfg;
    ctx_force = index == '0 ? next_force : frame_force;
    limit = end_valid ? end_pairs : ctx_cfg.height[10:1];
    c_seq = prod_seq + 3'd1;
    if (cut_valid & cut_seq == c_seq)
      c_first = 1'b1;
    else
      c_first = written(c_seq, 1'b0, 1'b0, 8'd0);
    start_last = end_valid & index == end_pairs - 10'd1;
    start_mid = {1'b0, index} + 11'd1 < {1'b0, limit} & c_first;
    frame_over = end_valid & index >= end_pairs;
    want = ~running & (index != '0 | next_valid) & ~frame_over & (start_last | start_mid);
    start = want_q & ~prod_start & ~frame_over & ~half_busy[index[0]] & ~halt;
    ref_bad = ~(ref_ok[index[0]] & ref_idx[index[0]] == index);
    redo_start = redo_due & produced & dropped & hm_free[prod_half] & cs_credit == CS_CREDITS
               & ~cs_valid & ~redo_go & ~halt;
  end

  // coding waits while the precinct may still be produced again
  always_comb
    for (int h = 0; h < 2; h++) begin
      code_hold[h] = (pending | redo_due) & prod_half == 1'(h);
      code_drop[h] = redo_due & ~dropped & prod_half == 1'(h);
    end

  // halves on which a precinct of the ended frame is still to start
  always_comb
    for (int h = 0; h < 2; h++)
      end_due[h] = end_valid & ({1'b0, index} + 11'(index[0] != 1'(h)) < {1'b0, end_pairs});

  // read requests
  logic [7:0]  lw_last;
  logic [6:0]  cw_last;
  logic [10:0] width;
  logic        c_sub;
  logic        c_ok;
  logic        ab_go;
  logic        c_go;
  logic        hp_go;
  logic        hw_go;
  logic        pair;
  logic [1:0]  hp_macro;
  logic [8:0]  hp_addr;

  assign lw_last = {run_w64, 3'd0} - 8'd1;
  assign cw_last = {run_w64, 2'd0} - 7'd1;
  assign width = {run_w64, 6'd0};
  assign pair = prod_seq[0];

  assign begin_run = prod_start | redo_go;
  assign copying = ~redo & ~run_first & ~run_last;
  assign hp_use = redo ? redo_full : ~run_first;
  assign dq_use = redo & ~run_first;

  always_comb begin
    c_sub = run_last;
    c_ok = 1'b1;
    if (redo) begin
      c_sub = ~redo_full;
    end else if (!run_last) begin
      if (cut_valid & cut_seq == c_seq) begin
        c_sub = ~cut_full & rd_word >= cut_words;
      end else begin
        c_ok = written(c_seq, 1'b0, 1'b0, rd_word);
      end
    end

    ab_go = 1'b0;
    if (phase == 3'd1 & running & ~begin_run & ~rd_done & q_used != 2'd2 & ~c_todo & ~halt) begin
      if (!prod_chroma)
        ab_go = written(prod_seq, 1'b0, 1'b0, rd_word) & written(prod_seq, 1'b1, 1'b0, rd_word) & c_ok;
      else
        ab_go = written(prod_seq, 1'b0, 1'b1, rd_word) & written(prod_seq, 1'b1, 1'b1, rd_word);
    end
    c_go = phase == 3'd3 & c_todo & ~halt;
    hp_go = (phase == 3'd2 | phase == 3'd6) & running & ~begin_run & hp_use & hp_rd_col < width
          & hp_used != 2'd3 & ~halt;
    dr_go = running & ~begin_run & dq_use & dr_col < width & dr_used != 2'd3 & ~halt;
    hw_go = (phase == 3'd5 | phase == 3'd7) & hw_pend & ~halt;

    if (hp_rd_word < 9'd272) begin
      hp_macro = 2'd2;
      hp_addr = hp_rd_word + 9'd240;
    end else begin
      hp_macro = 2'd0;
      hp_addr = hp_rd_word + 9'd208;
    end

    rd_en = '0;
    rd_addr = '0;
    if (ab_go & ~prod_chroma) begin
      rd_en[0] = 1'b1;
      rd_addr[0] = even_addr(prod_seq[0], rd_word);
      rd_en[1] = 1'b1;
      rd_addr[1] = {1'b0, rd_word};
    end
    if (ab_go & prod_chroma) begin
      rd_en[{pair, ~pair}] = 1'b1;
      rd_addr[{pair, ~pair}] = chroma_addr(pair, 1'b0, rd_word[6:0]);
    end
    if (c_go & ~c_chroma) begin
      rd_en[0] = 1'b1;
      rd_addr[0] = even_addr(c_seq[0], c_word);
    end
    if (c_go & c_chroma) begin
      rd_en[{pair, ~pair}] = 1'b1;
      rd_addr[{pair, ~pair}] = chroma_addr(pair, 1'b1, c_word[6:0]);
    end
    if (hp_go) begin
      rd_en[hp_macro] = 1'b1;
      rd_addr[hp_macro] = hp_addr;
    end

    hp_wr_en = hw_go;
    hp_wr_data = hw_pend_data;
    if (hw_pend_word < 9'd272) begin
      hp_wr_macro = 2'd2;
      hp_wr_addr = hw_pend_word + 9'd240;
    end else begin
      hp_wr_macro = 2'd0;
      hp_wr_addr = hw_pend_word + 9'd208;
    end
  end

  // column engine
  logic        go;
  logic        e_take;
  logic        e_last;
  logic        q_pop;
  logic        hq_pop;
  logic [7:0]  x0;
  logic [7:0]  x1;
  logic [7:0]  x2;
  logic [8:0]  dp;
  logic [71:0] hq_head;
  logic        hq_head_ready;
  logic [71:0] dq_head;
  logic        dq_head_ready;
  logic [8:0]  dm;
  logic [7:0]  mean;
  logic [7:0]  x1_use;
  logic        hw_take;
  logic        hw_full;
  logic [62:0] hw_next;
  logic        hw_move;
  logic        hw_unstick;

  assign go = ~ln_valid | ln_ready;

  always_comb begin
    hq_head = {9'd0, hq_rd[1] ? hq[2] : hq_rd[0] ? hq[1] : hq[0]};
    hq_head_ready = hq_rd[1] ? hq_ready[2] : hq_rd[0] ? hq_ready[1] : hq_ready[0];
    dq_head = {9'd0, hq_rd[1] ? dq[2] : hq_rd[0] ? dq[1] : dq[0]};
    dq_head_ready = hq_rd[1] ? dq_ready[2] : hq_rd[0] ? dq_ready[1] : dq_ready[0];
    copy_now = copying & ~e_chroma;
    // A row's first value waits for every credit, because the reference buffer keeps a row's
    // partial last word in a store of a whole word.
    e_take = go & running & ~produced & ~e_done & q_ready[q_rd]
           & (~copy_now | (e_count == '0 ? cs_credit == CS_CREDITS : cs_credit != '0))
           & (e_chroma | ((~hp_use | hq_head_ready) & (~dq_use | dq_head_ready)));
    cp_send = e_take & copy_now;
    e_last = e_count == (e_chroma ? {1'b0, width[10:1]} : width) - 11'd1;
    q_pop = e_take & e_col == 3'd7;
    hq_pop = e_take & ~e_chroma & (hp_use | dq_use) & (h_lane == 3'd6 | e_last);
    x0 = qa[q_rd][8 * e_col +: 8];
    x1 = qb[q_rd][8 * e_col +: 8];
    x2 = qc[q_rd][8 * e_col +: 8];
    dm = hq_head[9 * h_lane +: 9];
    dp = redo ? dq_head[9 * h_lane +: 9] : dm;

    // a redo after a cut inside the odd line rebuilds that line from its middle
    // high-pass value, since the odd line may already hold the cut line
    mean = 8'(({1'b0, x0} + {1'b0, x2}) >> 1);
    x1_use = redo & redo_full & ~e_chroma ? 8'(dm + {1'b0, mean}) : x1;

    hw_take = go & s2_valid & ~s2_chroma & ~redo;
    hw_full = hw_take & (hw_lane == 3'd6 | s2_last);
    hw_next = hw_data;
    // one write per lane, to keep variable part-select offsets out of netlists
    for (int lane = 0; lane < 7; lane++)
      if (hw_lane == 3'(lane))
        hw_next[9 * lane +: 9] = s2_d;
    hw_move = hw_full & (~hw_pend | hw_go);
    hw_unstick = hw_stuck & (~hw_pend | hw_go);
  end

  assign done = running & ~begin_run & ~produced & e_done & ~hw_pend & ~hw_stuck & hw_lane == 3'd0;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      end_valid <= 1'b0;
      end_pairs <= '0;
      next_valid <= 1'b0;
      next_force <= 1'b0;
      frame_force <= 1'b0;
      waited <= 1'b0;
      want_q <= 1'b0;
      start_last_q <= 1'b0;
      prod_seq <= '0;
      running <= 1'b0;
      run_first <= 1'b0;
      run_last <= 1'b0;
      run_w64 <= '0;
      prod_start <= 1'b0;
      prod_half <= 1'b0;
      prod_index <= '0;
      overrun <= 1'b0;
      ref_missing <= 1'b0;
      pending <= 1'b0;
      produced <= 1'b0;
      redo_due <= 1'b0;
      dropped <= 1'b0;
      redo <= 1'b0;
      redo_full <= 1'b0;
      redo_go <= 1'b0;
    end else if (flush) begin
      index <= '0;
      end_valid <= 1'b0;
      next_valid <= 1'b0;
      waited <= 1'b0;
      want_q <= 1'b0;
      prod_seq <= '0;
      running <= 1'b0;
      prod_start <= 1'b0;
      overrun <= 1'b0;
      ref_missing <= 1'b0;
      pending <= 1'b0;
      produced <= 1'b0;
      redo_due <= 1'b0;
      dropped <= 1'b0;
      redo <= 1'b0;
      redo_go <= 1'b0;
    end else begin
      // the start decision is taken from registers a cycle old, which is
      // safe because every start condition only becomes more true until a start
      want_q <= want & ~start;
      start_last_q <= start_last;
      prod_start <= start;
      overrun <= start & waited;
      ref_missing <= start & ref_bad & ~ctx_force;

      if (want_q & ~prod_start & half_busy[index[0]])
        waited <= 1'b1;
      if (start)
        waited <= 1'b0;

      if (frame_open) begin
        next_valid <= 1'b1;
        next_force <= frame_force_intra;
      end

      if (frame_over) begin
        end_valid <= 1'b0;
        index <= '0;
      end

      if (start) begin
        running <= 1'b1;
        pending <= ~start_last_q;
        prod_half <= index[0];
        prod_index <= index;
        run_first <= index == '0;
        run_last <= start_last_q;
        run_w64 <= ctx_cfg.width64;
        index <= index + 10'd1;
        if (index == '0) begin
          next_valid <= 1'b0;
          frame_force <= next_force;
        end
        if (start_last_q) begin
          end_valid <= 1'b0;
          index <= '0;
        end
      end

      if (frame_end & frame_pairs != '0) begin
        end_valid <= 1'b1;
        end_pairs <= frame_pairs;
      end

      // the pair after a pending precinct decides it: its odd line ends, or a cut comes first
      redo_go <= redo_start;
      if (pending & cut_valid & cut_seq == c_seq) begin
        pending <= 1'b0;
        redo_due <= 1'b1;
        redo_full <= cut_full;
      end else if (pending & wp_seq == prod_seq + 3'd2) begin
        pending <= 1'b0;
      end
      if (drop_done)
        dropped <= 1'b1;
      if (redo_start) begin
        redo_due <= 1'b0;
        dropped <= 1'b0;
        produced <= 1'b0;
        redo <= 1'b1;
      end

      if (done & (pending | redo_due)) begin
        produced <= 1'b1;
      end else if (done | (produced & ~pending & ~redo_due)) begin
        running <= 1'b0;
        produced <= 1'b0;
        redo <= 1'b0;
        prod_seq <= prod_seq + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_open)
      next_cfg <= frame_cfg;
  end

  // descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_prc <= '0;
    end else if (start) begin
      ln_prc.cfg <= ctx_cfg;
      ln_prc.force_intra <= ctx_force | ref_bad;
      ln_prc.half <= index[0];
      ln_prc.last <= start_last_q;
      ln_prc.first <= index == '0;
      ln_prc.index <= index;
    end else if (redo_start) begin
      ln_prc.last <= 1'b1;
    end
  end

  // reads and their return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_word <= '0;
      prod_chroma <= 1'b0;
      rd_done <= 1'b0;
      c_todo <= 1'b0;
      c_slot <= 1'b0;
      c_chroma <= 1'b0;
      c_word <= '0;
      q_used <= '0;
      q_wr <= 1'b0;
      hp_rd_word <= '0;
      hp_rd_col <= '0;
      hp_used <= '0;
      hq_wr <= '0;
      prod_chroma_words <= '0;
      ev_ab <= '0;
      ev_ab_sub <= '0;
      ev_ab_slot <= '0;
      ev_ab_chroma <= '0;
      ev_c <= '0;
      ev_c_slot <= '0;
      ev_c_chroma <= '0;
      ev_hp <= '0;
      ev_hp_low <= '0;
      ev_hp_slot <= '0;
      q_ready <= '0;
      hq_ready <= '0;
    end else if (flush | begin_run) begin
      rd_word <= '0;
      prod_chroma <= 1'b0;
      rd_done <= 1'b0;
      c_todo <= 1'b0;
      q_used <= '0;
      q_wr <= 1'b0;
      hp_rd_word <= '0;
      hp_rd_col <= '0;
      hp_used <= '0;
      hq_wr <= '0;
      prod_chroma_words <= '0;
      ev_ab <= '0;
      ev_c <= '0;
      ev_hp <= '0;
      q_ready <= '0;
      hq_ready <= '0;
    end else begin
      if (ab_go) begin
        c_todo <= ~(c_sub & ~prod_chroma);
        c_slot <= q_wr;
        c_chroma <= prod_chroma;
        c_word <= rd_word;
        q_wr <= ~q_wr;
        rd_word <= rd_word + 8'd1;
        if (!prod_chroma & rd_word == lw_last) begin
          prod_chroma <= 1'b1;
          rd_word <= '0;
        end
        if (prod_chroma & rd_word[6:0] == cw_last)
          rd_done <= 1'b1;
      end
      if (c_go) begin
        c_todo <= 1'b0;
        if (c_chroma)
          prod_chroma_words <= prod_chroma_words + 7'd1;
      end
      if (hp_go) begin
        hp_rd_word <= hp_rd_word + 9'd1;
        hp_rd_col <= hp_rd_col + 11'd7;
        hq_wr <= hq_wr == 2'd2 ? 2'd0 : hq_wr + 2'd1;
      end
      q_used <= q_used + {1'b0, ab_go} - {1'b0, q_pop};
      hp_used <= hp_used + {1'b0, hp_go} - {1'b0, hq_pop};

      ev_ab <= {ev_ab[1:0], ab_go};
      ev_ab_sub <= {ev_ab_sub[1:0], c_sub & ~prod_chroma};
      ev_ab_slot <= {ev_ab_slot[1:0], q_wr};
      ev_ab_chroma <= {ev_ab_chroma[1:0], prod_chroma};
      ev_c <= {ev_c[1:0], c_go};
      ev_c_slot <= {ev_c_slot[1:0], c_slot};
      ev_c_chroma <= {ev_c_chroma[1:0], c_chroma};
      ev_hp <= {ev_hp[1:0], hp_go};
      ev_hp_low <= {ev_hp_low[1:0], hp_macro == 2'd0};
      ev_hp_slot <= {ev_hp_slot[1:0], hq_wr};

      if (ev_ab[2] & ev_ab_sub[2])
        q_ready[ev_ab_slot[2]] <= 1'b1;
      if (ev_c[2])
        q_ready[ev_c_slot[2]] <= 1'b1;
      if (q_pop)
        q_ready[q_rd] <= 1'b0;
      if (ev_hp[2])
        hq_ready[ev_hp_slot[2]] <= 1'b1;
      if (hq_pop)
        hq_ready[hq_rd] <= 1'b0;
    end
  end

  logic [63:0] pair_data;

  assign pair_data = pair ? rd_data[2] : rd_data[1];

  // copy values and read requests, credits for the reference buffer's packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
      cs_credit <= CS_CREDITS;
      dr_col <= '0;
      dr_used <= '0;
      dr_wr <= '0;
      rv_lane <= '0;
      dq_ready <= '0;
    end else if (flush) begin
      cs_valid <= 1'b0;
      cs_credit <= CS_CREDITS;
      dr_used <= '0;
      rv_lane <= '0;
      dq_ready <= '0;
    end else begin
      cs_valid <= cp_send | dr_go;
      cs_credit <= cs_credit - 5'(cp_send) + 5'(cs_freed);
      if (begin_run) begin
        dr_col <= '0;
        dr_used <= '0;
        dr_wr <= '0;
        rv_lane <= '0;
        dq_ready <= '0;
      end else begin
        if (dr_go)
          dr_col <= dr_col + 11'd7;
        dr_used <= dr_used + {1'b0, dr_go} - {1'b0, hq_pop & dq_use};
        if (rv_valid) begin
          rv_lane <= rv_lane == 3'd6 ? 3'd0 : rv_lane + 3'd1;
          if (rv_lane == 3'd6) begin
            dq_ready[dr_wr] <= 1'b1;
            dr_wr <= dr_wr == 2'd2 ? 2'd0 : dr_wr + 2'd1;
          end
        end
        if (hq_pop & dq_use)
          dq_ready[hq_rd] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cp_send) begin
      cs_read <= 1'b0;
      cs_first <= e_count == '0;
      cs_last <= e_last;
      cs_data <= dp;
    end
    if (dr_go) begin
      cs_read <= 1'b1;
      cs_first <= dr_col == '0;
      cs_last <= 1'b0;
    end
    // one write per lane, to keep variable part-select offsets out of netlists
    if (rv_valid)
      for (int lane = 0; lane < 7; lane++)
        if (rv_lane == 3'(lane))
          dq[dr_wr][9 * lane +: 9] <= rv_data;
  end

  always_ff @(posedge clk) begin
    if (ev_ab[2]) begin
      if (ev_ab_chroma[2]) begin
        qa[ev_ab_slot[2]] <= pair_data;
      end else begin
        qa[ev_ab_slot[2]] <= rd_data[0];
        qb[ev_ab_slot[2]] <= rd_data[1];
        if (ev_ab_sub[2])
          qc[ev_ab_slot[2]] <= rd_data[0];
      end
    end
    if (ev_c[2]) begin
      if (ev_c_chroma[2])
        qb[ev_c_slot[2]] <= pair_data;
      else
        qc[ev_c_slot[2]] <= rd_data[0];
    end
    if (ev_hp[2])
      hq[ev_hp_slot[2]] <= ev_hp_low[2] ? rd_data[0][62:0] : rd_data[2][62:0];
  end

  // engine position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rd <= 1'b0;
      hq_rd <= '0;
      e_col <= '0;
      h_lane <= '0;
      e_count <= '0;
      e_chroma <= 1'b0;
      e_done <= 1'b0;
    end else if (flush | begin_run) begin
      q_rd <= 1'b0;
      hq_rd <= '0;
      e_col <= '0;
      h_lane <= '0;
      e_count <= '0;
      e_chroma <= 1'b0;
      e_done <= 1'b0;
    end else if (e_take) begin
      e_col <= e_col + 3'd1;
      e_count <= e_count + 11'd1;
      if (q_pop)
        q_rd <= ~q_rd;
      if (!e_chroma & (hp_use | dq_use))
        h_lane <= h_lane + 3'd1;
      if (hq_pop) begin
        h_lane <= '0;
        hq_rd <= hq_rd == 2'd2 ? 2'd0 : hq_rd + 2'd1;
      end
      if (e_last) begin
        e_count <= '0;
        e_chroma <= 1'b1;
        e_done <= e_chroma;
      end
    end
  end

  // transform pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      ln_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      ln_valid <= 1'b0;
    end else if (go) begin
      s1_valid <= e_take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      ln_valid <= s3_valid;
    end
  end

  logic [9:0] low;

  assign low = {{3{~s3_x0[7]}}, s3_x0[6:0]} + {s3_t[8], s3_t};

  always_ff @(posedge clk) begin
    if (go) begin
      s1_x0 <= x0;
      s1_x1 <= x1_use;
      s1_mean <= redo ? x0 : mean;
      s1_dp <= dp;
      s1_first <= e_count == '0;
      s1_last <= e_last;
      s1_chroma <= e_chroma;
      s1_k0 <= run_first;

      s2_x0 <= s1_x0;
      s2_x1 <= s1_x1;
      s2_d <= {1'b0, s1_x1} - {1'b0, s1_mean};
      s2_dp <= s1_dp;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_chroma <= s1_chroma;
      s2_k0 <= s1_k0;

      s3_x0 <= s2_x0;
      s3_x1 <= s2_x1;
      s3_d <= s2_d;
      s3_t <= 9'(({{2{s2_d[8]}}, s2_d} + (s2_k0 ? {{2{s2_d[8]}}, s2_d} : {{2{s2_dp[8]}}, s2_dp}) + 11'd2) >>> 2);
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_chroma <= s2_chroma;

      ln_first <= s3_first;
      ln_last <= s3_last;
      ln_chroma <= s3_chroma;
      if (s3_chroma) begin
        ln_data0 <= {{5{~s3_x0[7]}}, s3_x0[6:0]};
        ln_data1 <= {{5{~s3_x1[7]}}, s3_x1[6:0]};
      end else begin
        ln_data0 <= {{2{low[9]}}, low};
        ln_data1 <= {{3{s3_d[8]}}, s3_d};
      end
    end
  end

  // high-pass row packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_lane <= '0;
      hw_word <= '0;
      hw_pend <= 1'b0;
      hw_pend_word <= '0;
      hw_stuck <= 1'b0;
    end else if (flush | begin_run) begin
      hw_lane <= '0;
      hw_word <= '0;
      hw_pend <= 1'b0;
      hw_stuck <= 1'b0;
    end else begin
      if (hw_go)
        hw_pend <= 1'b0;
      if (hw_take)
        hw_lane <= hw_lane + 3'd1;
      if (hw_full)
        hw_lane <= '0;
      if (hw_full & ~hw_move)
        hw_stuck <= 1'b1;
      if (hw_move | hw_unstick) begin
        hw_word <= hw_word + 9'd1;
        hw_pend <= 1'b1;
        hw_pend_word <= hw_word;
        hw_stuck <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hw_take)
      hw_data <= hw_next;
    if (hw_move)
      hw_pend_data <= hw_next;
    else if (hw_unstick)
      hw_pend_data <= hw_data;
  end

  // the read counters are cleared in the cycle after the start
  assign prod_active = running & ~begin_run;
  assign prod_luma_words = rd_word;

  // Between precincts the unit waits for lines with its clock stopped. Only want_q can change
  // then, and only after want does, so want wakes the gate. A produced precinct that waits for
  // its next odd line parks the unit the same way, until the video input's registers show that
  // line's end or a cut.
  logic park;

  assign park = produced & pending & ~(cut_valid & cut_seq == c_seq) & wp_seq != prod_seq + 3'd2;
  assign busy = (running & ~park) | s1_valid | s2_valid | s3_valid | ln_valid | end_valid | want | want_q
              | prod_start | overrun | ref_missing | redo_go | drop_done
              | cs_valid | cs_credit != CS_CREDITS | dr_used != '0;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hw_full |-> ~hw_stuck);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) frame_open |-> ~next_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ab_go |-> ~c_go);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ~(cp_send & dr_go));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cs_credit <= CS_CREDITS);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rv_valid |-> redo);

endmodule
