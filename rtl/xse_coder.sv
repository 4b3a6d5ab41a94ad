module xse_coder
  import xse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  input  logic             dec_valid,
  output logic             dec_ready,
  input  prc_t             dec_prc,
  input  logic [3:0]       dec_setting,
  input  logic             dec_diff,
  input  logic [3:0][12:0] dec_cbytes,
  input  logic [3:0][14:0] dec_dbytes,
  input  logic             dec_budget_err,

  input  logic [1:0]       code_hold,
  input  logic [1:0]       code_drop,
  output logic             drop_done,

  output logic             cr_en,
  output logic             cr_half,
  output logic [10:0]      cr_addr,
  input  logic [63:0]      cr_data,
  input  logic             cr_valid,

  output logic             rbc_req,
  output logic             rbc_half,
  output logic [10:0]      rbc_addr,
  input  logic             rbc_gnt,
  input  logic [63:0]      rbc_rdata,
  input  logic             rbc_rvalid,

  output logic [10:0]      cod_rb_pos,
  output logic             cod_rb_half,
  output logic             cod_active,

  output logic             chk_valid,
  input  logic             chk_ready,
  output logic [63:0]      chk_data,
  output logic [6:0]       chk_len,
  output logic             chk_align,
  output logic             chk_last,
  input  logic             bs_end,

  output logic             rg_valid,
  input  logic             rg_ready,
  output logic [47:0]      rg_data,
  output logic             rg_user,
  output logic             rg_last,
  input  logic             rout_end,

  output logic             cod_done,
  output logic             cod_half,
  output prc_t             cod_prc,
  output logic [3:0]       cod_setting,
  output logic             cod_diff,
  output logic             cod_budget_err
);

  localparam int CB_DEPTH = 6;
  localparam int RB_DEPTH = 6;

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_COUNT = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  localparam logic [2:0] LIT_SOC = 3'd0;
  localparam logic [2:0] LIT_SLICE = 3'd1;
  localparam logic [2:0] LIT_PRECINCT = 3'd2;
  localparam logic [2:0] LIT_PACKET = 3'd3;
  localparam logic [2:0] LIT_EOC = 3'd4;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] literal;
    logic [1:0] packet;
    logic [3:0] trunc;
    logic [1:0] slot;
    logic       align;
    logic       last;
    logic       group_last;
  } tag_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_SETUP,
    S_HEAD,
    S_COUNT,
    S_DATA,
    S_EOC,
    S_WAIT
  } state_t;

  // decision
  prc_t             prc;
  logic [3:0]       setting;
  logic             diff;
  logic [3:0][12:0] cbytes;
  logic [3:0][14:0] dbytes;
  logic             budget_err;

  state_t           state;
  logic [1:0]       setup_step;
  logic [1:0]       head_step;

  // A precinct that can still be produced again after a cut waits, and its decision is
  // dropped once the cut has come. A frame's last precinct never waits.
  logic             dec_take;
  logic             dec_drop;

  assign dec_drop = !dec_prc.last && code_drop[dec_prc.half];
  assign dec_ready = state == S_IDLE && !halt && (dec_prc.last || !code_hold[dec_prc.half] || dec_drop);
  assign dec_take = dec_valid && dec_ready && !dec_drop;

  always_ff @(posedge clk) begin
    if (dec_take) begin
      prc <= dec_prc;
      setting <= dec_setting;
      diff <= dec_diff;
      cbytes <= dec_cbytes;
      dbytes <= dec_dbytes;
      budget_err <= dec_budget_err;
    end
  end

  // precinct length and reference words
  logic [4:0]       width64;
  logic [3:0][15:0] packet_sum;
  logic [16:0]      pair_sum0;
  logic [16:0]      pair_sum1;
  logic [23:0]      precinct_length;
  logic [10:0]      block_part;
  logic [6:0]       ceil_part;
  logic [10:0]      blocks;
  logic [10:0]      ref_words;

  assign width64 = prc.cfg.width64;

  always_ff @(posedge clk) begin
    if (state == S_SETUP) begin
      for (int p = 0; p < 4; p++)
        packet_sum[p] <= {3'd0, cbytes[p]} + {1'b0, dbytes[p]};
      block_part <= 11'((12'(width64) * 12'd45) >> 2);
      ceil_part <= 7'((6'(width64) + 6'd1) >> 1) + 7'((6'(width64) + 6'd3) >> 2);
      pair_sum0 <= {1'b0, packet_sum[0]} + {1'b0, packet_sum[1]};
      pair_sum1 <= {1'b0, packet_sum[2]} + {1'b0, packet_sum[3]};
      blocks <= block_part + 11'(ceil_part);
      precinct_length <= 24'(pair_sum0) + 24'(pair_sum1) + 24'd20;
      ref_words <= {blocks[9:0], 1'b0} + blocks + 11'(width64[1:0]);
    end
  end

  // band table
  function automatic logic [7:0] band_groups(input logic [4:0] band, input logic [4:0] w);
    case (band)
      5'd0, 5'd1, 5'd10, 5'd16: return 8'((8'(w) + 8'd1) >> 1);
      5'd2, 5'd11, 5'd17: return 8'(w);
      5'd3, 5'd12, 5'd18: return {2'd0, w, 1'b0};
      5'd4, 5'd13, 5'd19: return {1'b0, w, 2'b0};
      5'd5, 5'd6, 5'd7: return {w, 3'b0};
      default: return 8'((8'(w) + 8'd3) >> 2);
    endcase
  endfunction

  function automatic logic [4:0] first_band(input logic [1:0] packet);
    case (packet)
      2'd0: return 5'd0;
      2'd1: return 5'd6;
      2'd2: return 5'd8;
      default: return 5'd14;
    endcase
  endfunction

  function automatic logic [4:0] last_band(input logic [1:0] packet);
    case (packet)
      2'd0: return 5'd5;
      2'd1: return 5'd7;
      2'd2: return 5'd13;
      default: return 5'd19;
    endcase
  endfunction

  // the gains are widened with zeros to cover every band number
  function automatic logic [3:0] truncation(input logic [4:0] band, input logic [3:0] s, input logic [59:0] gain);
    logic [95:0] gains;
    logic [4:0]  sum;
    gains = 96'(gain);
    sum = {1'b0, s} + {2'b0, gains[3*band +: 3]};
    return sum[4] ? 4'd15 : sum[3:0];
  endfunction

  // issue sequencer
  logic [1:0]  packet;
  logic [10:0] addr;
  logic [10:0] packet_base;
  logic [4:0]  band;
  logic [7:0]  band_left;
  logic [3:0]  band_trunc;
  logic [2:0]  cb_credit;
  logic        ends_seen_bs;
  logic        ends_seen_rout;

  logic        issue;
  tag_t        issue_tag;
  logic        issue_read;
  logic        pass_end;
  logic [4:0]  next_band;
  logic        cb_pop;

  assign pass_end = band_left == 8'd1 && band == last_band(packet);

  always_comb begin
    if (!pass_end)
      next_band = band + 5'd1;
    else if (state == S_COUNT)
      next_band = first_band(packet);
    else
      next_band = first_band(packet + 2'd1);
  end

  always_comb begin
    issue = 1'b0;
    issue_read = 1'b0;
    issue_tag = '0;
    issue_tag.packet = packet;
    issue_tag.trunc = band_trunc;
    issue_tag.slot = addr[1:0];
    if (!halt && cb_credit != 3'd0) begin
      case (state)
        S_HEAD: begin
          issue = 1'b1;
          issue_tag.kind = KIND_LITERAL;
          case (head_step)
            2'd0: issue_tag.literal = LIT_SOC;
            2'd1: issue_tag.literal = LIT_SLICE;
            2'd2: issue_tag.literal = LIT_PRECINCT;
            default: issue_tag.literal = LIT_PACKET;
          endcase
        end
        S_COUNT, S_DATA: begin
          issue = 1'b1;
          issue_read = 1'b1;
          issue_tag.kind = state == S_COUNT ? KIND_COUNT : KIND_DATA;
          issue_tag.align = pass_end;
          issue_tag.group_last = pass_end && state == S_DATA && packet == 2'd3;
          issue_tag.last = issue_tag.group_last && !prc.last;
        end
        S_EOC: begin
          issue = 1'b1;
          issue_tag.kind = KIND_LITERAL;
          issue_tag.literal = LIT_EOC;
          issue_tag.last = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      setup_step <= '0;
      head_step <= '0;
      packet <= '0;
      addr <= '0;
      packet_base <= '0;
      band <= '0;
      band_left <= '0;
      band_trunc <= '0;
      cb_credit <= 3'(CB_DEPTH);
      ends_seen_bs <= 1'b0;
      ends_seen_rout <= 1'b0;
      cod_done <= 1'b0;
      drop_done <= 1'b0;
    end else if (flush) begin
      state <= S_IDLE;
      cb_credit <= 3'(CB_DEPTH);
      ends_seen_bs <= 1'b0;
      ends_seen_rout <= 1'b0;
      cod_done <= 1'b0;
      drop_done <= 1'b0;
    end else begin
      cod_done <= 1'b0;
      drop_done <= dec_valid && dec_ready && dec_drop;
      cb_credit <= cb_credit - 3'(issue) + 3'(cb_pop);
      if (bs_end)
        ends_seen_bs <= 1'b1;
      if (rout_end)
        ends_seen_rout <= 1'b1;

      case (state)
        S_IDLE: begin
          if (dec_take) begin
            state <= S_SETUP;
            setup_step <= '0;
            ends_seen_bs <= 1'b0;
            ends_seen_rout <= 1'b0;
          end
        end

        S_SETUP: begin
          setup_step <= setup_step + 2'd1;
          if (setup_step == 2'd2) begin
            state <= S_HEAD;
            head_step <= prc.first ? 2'd0 : 2'd2;
            packet <= '0;
            addr <= '0;
            packet_base <= '0;
            band <= '0;
            band_left <= band_groups(5'd0, width64);
            band_trunc <= truncation(5'd0, setting, prc.cfg.gain);
          end
        end

        S_HEAD: begin
          if (issue) begin
            head_step <= head_step + 2'd1;
            if (head_step == 2'd3)
              state <= S_COUNT;
          end
        end

        S_COUNT, S_DATA: begin
          if (issue) begin
            addr <= addr + 11'd1;
            band_left <= band_left - 8'd1;
            if (band_left == 8'd1) begin
              band <= next_band;
              band_left <= band_groups(next_band, width64);
              band_trunc <= truncation(next_band, setting, prc.cfg.gain);
            end
            if (pass_end) begin
              if (state == S_COUNT) begin
                state <= S_DATA;
                addr <= packet_base;
              end else begin
                packet <= packet + 2'd1;
                packet_base <= addr + 11'd1;
                head_step <= 2'd3;
                if (packet != 2'd3)
                  state <= S_HEAD;
                else if (prc.last)
                  state <= S_EOC;
                else
                  state <= S_WAIT;
              end
            end
          end
        end

        S_EOC: begin
          if (issue) begin
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if ((ends_seen_bs || bs_end) && (ends_seen_rout || rout_end)) begin
            state <= S_IDLE;
            cod_done <= 1'b1;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  assign cod_active = state != S_IDLE;
  assign cod_rb_half = prc.half;
  assign cod_half = prc.half;
  assign cod_prc = prc;
  assign cod_setting = setting;
  assign cod_diff = diff;
  assign cod_budget_err = budget_err;
  assign busy = state != S_IDLE;

  // coefficient reads, three cycles to the data
  logic       read_issued;
  tag_t       tag_d0;
  logic [2:0] tag_valid;
  logic [2:0] read_valid;
  tag_t       tag_d1;
  tag_t       tag_d2;
  tag_t       tag_d3;
  logic       read_d0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_d0 <= 1'b0;
      tag_valid <= '0;
      read_valid <= '0;
    end else if (flush) begin
      read_issued <= 1'b0;
      read_d0 <= 1'b0;
      tag_valid <= '0;
      read_valid <= '0;
    end else begin
      read_issued <= issue;
      read_d0 <= issue_read;
      tag_valid <= {tag_valid[1:0], read_issued};
      read_valid <= {read_valid[1:0], cr_en};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_d0 <= issue_tag;
      cr_addr <= addr;
    end
    tag_d1 <= tag_d0;
    tag_d2 <= tag_d1;
    tag_d3 <= tag_d2;
  end

  assign cr_en = read_d0 && !halt;
  assign cr_half = prc.half;

  // group word queue
  localparam int CB_WIDTH = $bits(tag_t) + 52;

  logic                cb_push;
  logic [CB_WIDTH-1:0] cb_push_data;
  logic [CB_WIDTH-1:0] cb_head;
  logic                cb_not_empty;
  tag_t                head_tag;
  logic [47:0]         head_values;
  logic [3:0]          head_count;

  assign cb_push = tag_valid[2];
  assign cb_push_data = {tag_d3, diff ? cr_data[55:52] : cr_data[51:48], cr_data[47:0]};
  assign {head_tag, head_count, head_values} = cb_head;

  xse_coder_fifo #(.WIDTH(CB_WIDTH), .DEPTH(CB_DEPTH)) u_cb_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .push      (cb_push),
    .push_data (cb_push_data),
    .pop       (cb_pop),
    .head      (cb_head),
    .not_empty (cb_not_empty)
  );

  // reference fetch, in word order across the whole precinct
  logic [10:0] fetch_next;
  logic [2:0]  rb_credit;
  logic        fetching;
  logic        fetch_load;
  logic [2:0]  grant_valid;
  logic        rb_pop;

  assign fetching = diff && (state == S_HEAD || state == S_COUNT || state == S_DATA);
  assign fetch_load = fetching && !halt && (!rbc_req || rbc_gnt) && rb_credit != 3'd0 && fetch_next != ref_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbc_req <= 1'b0;
      fetch_next <= '0;
      rb_credit <= 3'(RB_DEPTH);
      grant_valid <= '0;
      cod_rb_pos <= '1;
    end else if (flush) begin
      rbc_req <= 1'b0;
      fetch_next <= '0;
      rb_credit <= 3'(RB_DEPTH);
      grant_valid <= '0;
      cod_rb_pos <= '1;
    end else begin
      grant_valid <= {grant_valid[1:0], rbc_req && rbc_gnt};
      rb_credit <= rb_credit - 3'(fetch_load) + 3'(rb_pop);
      if (fetch_load)
        rbc_req <= 1'b1;
      else if (rbc_gnt)
        rbc_req <= 1'b0;

      if (fetch_load)
        fetch_next <= fetch_next + 11'd1;

      // the position jumps to the top once the last word has been granted
      if (dec_take) begin
        fetch_next <= '0;
        cod_rb_pos <= dec_diff ? 11'd0 : '1;
      end else if (rbc_req && rbc_gnt)
        cod_rb_pos <= rbc_addr + 11'd1 == ref_words ? '1 : rbc_addr + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load)
      rbc_addr <= fetch_next;
  end

  assign rbc_half = prc.half;

  logic [63:0] rb_head;
  logic        rb_not_empty;

  xse_coder_fifo #(.WIDTH(64), .DEPTH(RB_DEPTH)) u_rb_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .push      (grant_valid[2]),
    .push_data (rbc_rdata),
    .pop       (rb_pop),
    .head      (rb_head),
    .not_empty (rb_not_empty)
  );

  // group pipeline, stalled as a whole by either output
  logic advance;
  logic need_word;

  assign advance = (!chk_valid || chk_ready) && (!rg_valid || rg_ready);
  assign need_word = head_tag.kind == KIND_DATA && diff && head_tag.slot != 2'd3;
  assign cb_pop = advance && cb_not_empty && (!need_word || rb_not_empty);
  assign rb_pop = cb_pop && need_word;

  // stage 1: reference values of the group
  logic        s1_valid;
  tag_t        s1_tag;
  logic [47:0] s1_values;
  logic [47:0] s1_ref;
  logic [3:0]  s1_count;
  logic [15:0] word0_high;
  logic [31:0] word1_high;
  logic [47:0] word2_high;
  logic [47:0] head_ref;

  always_comb begin
    case (head_tag.slot)
      2'd0: head_ref = rb_head[47:0];
      2'd1: head_ref = {rb_head[31:0], word0_high};
      2'd2: head_ref = {rb_head[15:0], word1_high};
      default: head_ref = word2_high;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rb_pop) begin
      case (head_tag.slot)
        2'd0: word0_high <= rb_head[63:48];
        2'd1: word1_high <= rb_head[63:32];
        default: word2_high <= rb_head[63:16];
      endcase
    end
    if (advance) begin
      s1_tag <= head_tag;
      s1_values <= head_values;
      s1_count <= head_count;
      s1_ref <= head_ref;
    end
  end

  // stage 2: value to code
  logic        s2_valid;
  tag_t        s2_tag;
  logic [47:0] s2_code;
  logic [47:0] s2_ref;
  logic [3:0]  s2_count;

  function automatic logic [11:0] sat12(input logic [12:0] x);
    if (x[12] != x[11])
      return x[12] ? 12'h800 : 12'h7FF;
    return x[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_tag <= s1_tag;
      s2_ref <= s1_ref;
      s2_count <= s1_count;
      for (int j = 0; j < 4; j++) begin
        if (diff)
          s2_code[12*j +: 12] <= sat12({s1_values[12*j+11], s1_values[12*j +: 12]} - {s1_ref[12*j+11], s1_ref[12*j +: 12]});
        else
          s2_code[12*j +: 12] <= s1_values[12*j +: 12];
      end
    end
  end

  // stage 3: sign, truncated magnitude and plane count
  logic        s3_valid;
  tag_t        s3_tag;
  logic [47:0] s3_ref;
  logic [3:0]  s3_sign;
  logic [47:0] s3_mag;
  logic [3:0]  s3_planes;
  logic [3:0]  s3_shift;
  logic        s3_significant;

  logic        s2_significant;
  logic [11:0] s2_mask;

  assign s2_significant = s2_count > s2_tag.trunc;
  assign s2_mask = 12'hFFF << s2_tag.trunc;

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_tag <= s2_tag;
      s3_ref <= s2_ref;
      s3_significant <= s2_significant;
      s3_planes <= s2_significant ? s2_count - s2_tag.trunc : 4'd0;
      s3_shift <= s2_count > 4'd12 ? 4'd0 : 4'd12 - s2_count;
      for (int j = 0; j < 4; j++) begin
        s3_sign[j] <= s2_code[12*j+11];
        if (s2_significant)
          s3_mag[12*j +: 12] <= ((s2_code[12*j +: 12] ^ {12{s2_code[12*j+11]}}) + 12'(s2_code[12*j+11])) & s2_mask;
        else
          s3_mag[12*j +: 12] <= '0;
      end
    end
  end

  // stage 4: chunk and new reference
  logic [47:0] planes;
  logic [47:0] planes_aligned;
  logic [63:0] data_chunk;
  logic [63:0] literal_chunk;
  logic [6:0]  literal_len;
  logic [47:0] new_ref;
  logic        s3_chunk;

  always_comb begin
    for (int p = 0; p < 12; p++)
      for (int j = 0; j < 4; j++)
        planes[4*p + 3 - j] = s3_mag[12*j + p];
    planes_aligned = planes << {s3_shift, 2'b00};
    data_chunk = s3_significant ? {s3_sign[0], s3_sign[1], s3_sign[2], s3_sign[3], planes_aligned, 12'd0} : '0;
  end

  always_comb begin
    literal_chunk = '0;
    literal_len = 7'd0;
    case (s3_tag.literal)
      LIT_SOC: begin
        literal_chunk = {16'hFF10, 16'hFF12, 5'd0, width64, 6'd0, 5'd0, prc.cfg.height};
        literal_len = 7'd64;
      end
      LIT_SLICE: begin
        literal_chunk = {16'h0000, 16'hFF20, 16'h0000, 16'h0000};
        literal_len = 7'd48;
      end
      LIT_PRECINCT: begin
        literal_chunk = {precinct_length, setting, diff, prc.index, 9'd0, 16'd0};
        literal_len = 7'd48;
      end
      LIT_PACKET: begin
        literal_chunk = {1'b0, dbytes[s3_tag.packet], cbytes[s3_tag.packet], 11'd0, 24'd0};
        literal_len = 7'd40;
      end
      default: begin
        literal_chunk = {16'hFF11, 48'd0};
        literal_len = 7'd16;
      end
    endcase
  end

  // one adder a value: base plus or minus the truncated magnitude
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [12:0] base;
      logic [12:0] sum;
      base = diff ? {s3_ref[12*j+11], s3_ref[12*j +: 12]} : 13'd0;
      sum = base + ({1'b0, s3_mag[12*j +: 12]} ^ {13{s3_sign[j]}}) + 13'(s3_sign[j]);
      new_ref[12*j +: 12] = diff ? sat12(sum) : sum[11:0];
    end
  end

  assign s3_chunk = s3_tag.kind != KIND_DATA || s3_significant || s3_tag.align || s3_tag.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      chk_valid <= 1'b0;
      rg_valid <= 1'b0;
    end else if (flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      chk_valid <= 1'b0;
      rg_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= cb_pop;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      chk_valid <= s3_valid && s3_chunk;
      rg_valid <= s3_valid && s3_tag.kind == KIND_DATA;
    end else begin
      if (chk_ready)
        chk_valid <= 1'b0;
      if (rg_ready)
        rg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      chk_align <= s3_tag.align || s3_tag.kind == KIND_LITERAL;
      chk_last <= s3_tag.last;
      rg_data <= new_ref;
      rg_last <= s3_tag.group_last;
      rg_user <= prc.first;
      case (s3_tag.kind)
        KIND_LITERAL: begin
          chk_data <= literal_chunk;
          chk_len <= literal_len;
        end
        KIND_COUNT: begin
          chk_data <= {~(16'hFFFF >> s3_planes), 48'd0};
          chk_len <= {3'd0, s3_planes} + 7'd1;
        end
        default: begin
          chk_data <= data_chunk;
          chk_len <= s3_significant ? {1'b0, s3_planes, 2'b00} + 7'd4 : 7'd0;
        end
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_valid[2] |-> cr_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) band <= 5'd19);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) grant_valid[2] |-> rbc_rvalid);

endmodule
