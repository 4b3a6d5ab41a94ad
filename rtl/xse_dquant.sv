module xse_dquant
  import xse_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic        flush,
  output logic        busy,

  input  logic [1:0]  co_valid,
  output logic        co_ready,
  input  logic [11:0] co_data0,
  input  logic [11:0] co_data1,
  input  logic [4:0]  co_band0,
  input  logic [4:0]  co_band1,
  input  logic [9:0]  co_pos0,
  input  logic [9:0]  co_pos1,
  input  logic        co_start,
  input  logic        co_end,
  input  prc_t        co_prc,

  output logic        rbq_req,
  input  logic        rbq_gnt,
  output logic        rbq_half,
  output logic [10:0] rbq_addr,
  input  logic [63:0] rbq_rdata,
  input  logic        rbq_rvalid,

  output logic        cw_en,
  output logic        cw_half,
  output logic [10:0] cw_addr,
  output logic [63:0] cw_data,

  output logic        hu_half,
  output logic        hu_rd_en,
  output logic [7:0]  hu_rd_addr,
  input  logic [31:0] hu_rd_data,
  output logic        hu_wr_en,
  output logic [7:0]  hu_wr_addr,
  output logic [31:0] hu_wr_data,

  output logic        qz_done,
  output prc_t        qz_prc
);

  localparam int QP = $clog2(QUEUE_DEPTH);
  localparam int QW = 5 + 8 + 48;

  typedef logic [11:0] value_t;
  typedef logic [3:0][11:0] group_t;

  // band table: slot in its lane, length shift, base = a * w + b * q1 + c * q0
  function automatic logic [2:0] band_slot(input logic [4:0] band);
    if (band < 5'd6) begin
      return band[2:0];
    end else if (band < 5'd8) begin
      return 3'(band - 5'd6);
    end else if (band < 5'd14) begin
      return 3'(band - 5'd8);
    end else begin
      return 3'(band - 5'd14);
    end
  endfunction

  function automatic logic [2:0] band_shift(input logic [4:0] band);
    case (band)
      5'd0, 5'd1, 5'd10, 5'd16: return 3'd1;
      5'd2, 5'd11, 5'd17:       return 3'd2;
      5'd3, 5'd12, 5'd18:       return 3'd3;
      5'd4, 5'd13, 5'd19:       return 3'd4;
      5'd5, 5'd6, 5'd7:         return 3'd5;
      default:                  return 3'd0;
    endcase
  endfunction

  function automatic logic [5:0] base_a(input logic [4:0] band);
    case (band)
      5'd3:                         return 6'd1;
      5'd4:                         return 6'd3;
      5'd5:                         return 6'd7;
      5'd6:                         return 6'd15;
      5'd7:                         return 6'd23;
      5'd8, 5'd9, 5'd10, 5'd11:     return 6'd31;
      5'd12:                        return 6'd32;
      5'd13:                        return 6'd34;
      5'd14, 5'd15, 5'd16, 5'd17:   return 6'd38;
      5'd18:                        return 6'd39;
      5'd19:                        return 6'd41;
      default:                      return 6'd0;
    endcase
  endfunction

  function automatic logic [2:0] base_b(input logic [4:0] band);
    if (band == 5'd0) begin
      return 3'd0;
    end else if (band == 5'd1) begin
      return 3'd1;
    end else if (band < 5'd11) begin
      return 3'd2;
    end else if (band < 5'd17) begin
      return 3'd3;
    end else begin
      return 3'd4;
    end
  endfunction

  function automatic logic [2:0] base_c(input logic [4:0] band);
    if (band < 5'd9) begin
      return 3'd0;
    end else if (band == 5'd9) begin
      return 3'd1;
    end else if (band < 5'd15) begin
      return 3'd2;
    end else if (band == 5'd15) begin
      return 3'd3;
    end else begin
      return 3'd4;
    end
  endfunction

  function automatic value_t magnitude(input value_t value);
    return value[11] ? 12'(-value) : value;
  endfunction

  function automatic logic [3:0] bit_count(input group_t group);
    logic [11:0] any;
    logic [3:0]  count;
    any = magnitude(group[0]) | magnitude(group[1]) | magnitude(group[2]) | magnitude(group[3]);
    count = 4'd0;
    for (int k = 0; k < 12; k++) begin
      if (any[k]) begin
        count = 4'(k + 1);
      end
    end
    return count;
  endfunction

  function automatic value_t sat12(input value_t coefficient, input value_t reference);
    logic [12:0] difference;
    difference = {coefficient[11], coefficient} - {reference[11], reference};
    if (difference[12:11] == 2'b01) begin
      return 12'h7ff;
    end else if (difference[12:11] == 2'b10) begin
      return 12'h800;
    end else begin
      return difference[11:0];
    end
  endfunction

  // precinct state
  prc_t        prc;
  logic        ending;
  logic [4:0]  width_less;
  logic [4:0]  width;
  logic [3:0]  width_half;
  logic [3:0]  width_quarter;
  logic        pipe_empty;
  logic        take_start;
  logic        take_end;

  assign take_start = co_start & co_ready;
  assign take_end = co_end & co_ready;

  always_ff @(posedge clk) begin
    if (take_start) begin
      prc <= co_prc;
      width <= co_prc.cfg.width64;
      width_less <= co_prc.cfg.width64 - 5'd1;
      width_half <= 4'(({1'b0, co_prc.cfg.width64} + 6'd1) >> 1);
      width_quarter <= 4'(({1'b0, co_prc.cfg.width64} + 6'd3) >> 2);
    end
  end

  assign qz_prc = prc;
  assign rbq_half = prc.half;
  assign cw_half = prc.half;
  assign hu_half = prc.half;

  // input register
  // A coefficient closes its group at index 4i+3 or at the last index of its
  // band. This is found on the way in, because readiness counts the groups
  // that the coefficients being taken will add to the queue.
  logic [1:0]        take_valid;
  logic [1:0][11:0]  take_data;
  logic [1:0][4:0]   take_band;
  logic [1:0][9:0]   take_pos;
  logic [1:0]        arriving;
  logic [1:0]        complete;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [4:0] band;
      logic [9:0] pos;
      logic [2:0] shift;
      logic [9:0] last_pos;
      band = (lane == 1) ? co_band1 : co_band0;
      pos = (lane == 1) ? co_pos1 : co_pos0;
      shift = band_shift(band);
      last_pos = ({5'd0, width_less} << shift) | ((10'd1 << shift) - 10'd1);
      arriving[lane] = co_valid[lane] & co_ready & ((pos[1:0] == 2'd3) | (pos == last_pos));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= '0;
      complete <= '0;
    end else if (flush) begin
      take_valid <= '0;
      complete <= '0;
    end else begin
      take_valid <= co_valid & {2{co_ready}};
      complete <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    take_data <= {co_data1, co_data0};
    take_band <= {co_band1, co_band0};
    take_pos <= {co_pos1, co_pos0};
  end

  // group assembly
  // Lane 0 carries bands 0-5 and then 8-13, lane 1 bands 6-7 and then 14-19,
  // so a lane needs six partial groups and a chroma band reuses the slot of a
  // luma band that has already ended.
  logic [1:0][5:0][2:0][11:0] held;
  logic [1:0][QW-1:0]         finished;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [2:0]        slot;
      logic [2:0][11:0]  partial;
      group_t            values;
      slot = band_slot(take_band[lane]);
      // band numbers past 19 give slots 6 and 7, which read slot 5
      case (slot)
        3'd0: partial = held[lane][0];
        3'd1: partial = held[lane][1];
        3'd2: partial = held[lane][2];
        3'd3: partial = held[lane][3];
        3'd4: partial = held[lane][4];
        default: partial = held[lane][5];
      endcase
      for (int k = 0; k < 4; k++) begin
        if (k == int'(take_pos[lane][1:0])) begin
          values[k] = take_data[lane];
        end else if (k < int'(take_pos[lane][1:0])) begin
          values[k] = partial[k];
        end else begin
          values[k] = 12'd0;
        end
      end
      finished[lane] = {take_band[lane], take_pos[lane][9:2], values};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < 6; s++) begin
        for (int k = 0; k < 3; k++) begin
          if (take_valid[lane] & (band_slot(take_band[lane]) == 3'(s)) & (take_pos[lane][1:0] == 2'(k))) begin
            held[lane][s][k] <= take_data[lane];
          end
        end
      end
    end
  end

  // group queue, two writes and one read a cycle
  logic [QW-1:0]   queue [QUEUE_DEPTH];
  logic [QP-1:0]   queue_wr;
  logic [QP-1:0]   queue_rd;
  logic [QP:0]     queue_count;
  logic [1:0]      push_count;
  logic            pop;
  logic [QP-1:0]   second_wr;

  assign push_count = 2'(complete[0]) + 2'(complete[1]);
  assign second_wr = complete[0] ? QP'(queue_wr + 1'b1) : queue_wr;

  always_ff @(posedge clk) begin
    if (complete[0]) begin
      queue[queue_wr] <= finished[0];
    end
    if (complete[1]) begin
      queue[second_wr] <= finished[1];
    end
  end

  // Readiness leaves room for two groups from the cycle being taken and two
  // more from the next. It does not look at the incoming band and index, because
  // that cone together with the wire from the transform missed the clock.
  logic [QP+2:0] free;
  logic          room;

  always_comb begin
    free = (QP+3)'(QUEUE_DEPTH) - (QP+3)'(2) - (QP+3)'(queue_count) - (QP+3)'(push_count);
    room = ~free[QP+2] & (free >= (QP+3)'(2));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      co_ready <= 1'b0;
    end else if (flush) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      co_ready <= 1'b0;
    end else begin
      queue_wr <= QP'(queue_wr + push_count);
      queue_rd <= QP'(queue_rd + pop);
      queue_count <= queue_count + (QP+1)'(push_count) - (QP+1)'(pop);
      co_ready <= ~halt & ~ending & ~take_end & room;
    end
  end

  // base address terms
  logic        pop_valid;
  logic [4:0]  pop_band;
  logic [7:0]  pop_index;
  group_t      pop_values;
  logic        term_valid;
  logic [4:0]  term_band;
  logic [7:0]  term_index;
  group_t      term_values;
  logic [10:0] term_width;
  logic [6:0]  term_half;
  logic        group_valid;
  logic [4:0]  group_band;
  logic [10:0] group_addr;
  group_t      group_values;
  logic        req_valid;
  logic        req_leave;
  logic        group_ready;
  logic        term_ready;
  logic        pop_ready;

  assign group_ready = ~req_valid | req_leave;
  assign term_ready = ~group_valid | group_ready;
  assign pop_ready = ~term_valid | term_ready;
  // The pop waits for a bubble behind the first stage rather than for the
  // grant, which keeps the grant out of the queue pointers.
  assign pop = (queue_count != '0) & ~(pop_valid & term_valid & group_valid & req_valid) & ~halt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      term_valid <= 1'b0;
      group_valid <= 1'b0;
    end else if (flush) begin
      pop_valid <= 1'b0;
      term_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      if (~pop_valid | pop_ready) begin
        pop_valid <= pop;
      end
      if (pop_ready) begin
        term_valid <= pop_valid;
      end
      if (term_ready) begin
        group_valid <= term_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {pop_band, pop_index, pop_values} <= queue[queue_rd];
    end
    if (pop_ready) begin
      term_band <= pop_band;
      term_index <= pop_index;
      term_values <= pop_values;
      term_width <= {5'd0, base_a(pop_band)} * {6'd0, width};
      term_half <= ({4'd0, base_b(pop_band)} * {3'd0, width_half}) + ({4'd0, base_c(pop_band)} * {3'd0, width_quarter});
    end
    if (term_ready) begin
      group_band <= term_band;
      group_addr <= term_width + 11'(term_half) + 11'(term_index);
      group_values <= term_values;
    end
  end

  // reference requests
  // A group of position j in its 16-value block needs word 0, words 0-1,
  // words 1-2 or word 2 of the block. Final grants are kept two cycles apart
  // so that the groups reach the histogram no faster than two updates each.
  logic [10:0] group_word;
  logic        group_two;
  logic [4:0]  req_band;
  logic [10:0] req_addr;
  group_t      req_values;
  logic [10:0] req_word;
  logic        req_two;
  logic        req_second;
  logic        req_final;
  logic        granted;
  logic        inject;
  logic        inject_last;
  logic        req_load;
  logic        next_valid;
  logic        next_two;
  logic        next_second;

  always_comb begin
    logic [8:0] block;
    block = group_addr[10:2];
    case (group_addr[1:0])
      2'd0, 2'd1: group_word = 11'({block, 1'b0}) + 11'(block);
      2'd2:       group_word = 11'({block, 1'b0}) + 11'(block) + 11'd1;
      default:    group_word = 11'({block, 1'b0}) + 11'(block) + 11'd2;
    endcase
    group_two = group_addr[1] ^ group_addr[0];
  end

  assign granted = rbq_req & rbq_gnt;
  assign inject = prc.force_intra ? (req_valid & ~inject_last) : (granted & req_final);
  assign req_leave = inject;
  assign req_load = group_valid & group_ready;

  always_comb begin
    if (~req_valid | req_leave) begin
      next_valid = group_valid;
      next_two = group_two;
      next_second = 1'b0;
    end else begin
      next_valid = 1'b1;
      next_two = req_two;
      next_second = req_second | granted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_second <= 1'b0;
      req_final <= 1'b0;
      rbq_req <= 1'b0;
      inject_last <= 1'b0;
    end else if (flush) begin
      req_valid <= 1'b0;
      req_second <= 1'b0;
      req_final <= 1'b0;
      rbq_req <= 1'b0;
      inject_last <= 1'b0;
    end else begin
      req_valid <= next_valid;
      req_second <= next_second;
      req_final <= ~next_two | next_second;
      rbq_req <= next_valid & ~prc.force_intra & ~halt & ~(inject & (~next_two | next_second));
      inject_last <= inject;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_band <= group_band;
      req_addr <= group_addr;
      req_values <= group_values;
      req_word <= group_word;
      req_two <= group_two;
    end
    if (req_load) begin
      rbq_addr <= group_word;
    end else if (granted) begin
      rbq_addr <= req_word + 11'd1;
    end
  end

  // groups waiting for their reference
  logic [1:0][4:0]   wait_band;
  logic [1:0][10:0]  wait_addr;
  group_t [1:0]      wait_values;
  logic              wait_slot;
  logic [2:0]        token_valid;
  logic [2:0]        token_final;
  logic [2:0]        token_slot;
  logic [2:0]        token_noref;
  logic [31:0]       ref_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_slot <= 1'b0;
      token_valid <= '0;
    end else if (flush) begin
      wait_slot <= 1'b0;
      token_valid <= '0;
    end else begin
      wait_slot <= wait_slot ^ inject;
      token_valid <= {token_valid[1:0], granted | inject};
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      wait_band[wait_slot] <= req_band;
      wait_addr[wait_slot] <= req_addr;
      wait_values[wait_slot] <= req_values;
    end
    token_final <= {token_final[1:0], inject};
    token_slot <= {token_slot[1:0], wait_slot};
    token_noref <= {token_noref[1:0], prc.force_intra};
    if (token_valid[2] & ~token_final[2]) begin
      ref_upper <= rbq_rdata[63:32];
    end
  end

  // differences
  logic         arrive;
  logic         diff_valid;
  logic [4:0]   diff_band;
  logic [10:0]  diff_addr;
  group_t       diff_values;
  group_t       diff_ref;
  logic         diff_noref;
  group_t       arrive_ref;
  logic         count_valid;
  logic [4:0]   count_band;
  logic [10:0]  count_addr;
  group_t       count_values;
  group_t       count_diffs;
  logic [3:0]   count_intra;
  logic         count_noref;
  logic         store_valid;
  logic [4:0]   store_band;
  logic [10:0]  store_addr;
  group_t       store_values;
  logic [3:0]   store_intra;
  logic [3:0]   store_diff;
  logic         store_noref;

  assign arrive = token_valid[2] & token_final[2];

  always_comb begin
    case (wait_addr[token_slot[2]][1:0])
      2'd0:    arrive_ref = rbq_rdata[47:0];
      2'd1:    arrive_ref = {rbq_rdata[31:0], ref_upper[31:16]};
      2'd2:    arrive_ref = {rbq_rdata[15:0], ref_upper};
      default: arrive_ref = rbq_rdata[63:16];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      count_valid <= 1'b0;
      store_valid <= 1'b0;
    end else if (flush) begin
      diff_valid <= 1'b0;
      count_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      diff_valid <= arrive;
      count_valid <= diff_valid;
      store_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      diff_band <= wait_band[token_slot[2]];
      diff_addr <= wait_addr[token_slot[2]];
      diff_values <= wait_values[token_slot[2]];
      diff_ref <= token_noref[2] ? '0 : arrive_ref;
      diff_noref <= token_noref[2];
    end

    if (diff_valid) begin
      count_band <= diff_band;
      count_addr <= diff_addr;
      count_values <= diff_values;
      count_noref <= diff_noref;
      for (int k = 0; k < 4; k++) begin
        count_diffs[k] <= sat12(diff_values[k], diff_ref[k]);
      end
      count_intra <= bit_count(diff_values);
    end

    if (count_valid) begin
      store_band <= count_band;
      store_addr <= count_addr;
      store_values <= count_values;
      store_intra <= count_intra;
      store_diff <= bit_count(count_diffs);
      store_noref <= count_noref;
    end
  end

  // coefficient buffer write
  logic store_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_en <= 1'b0;
      store_write <= 1'b0;
    end else if (flush) begin
      cw_en <= 1'b0;
      store_write <= 1'b0;
    end else begin
      cw_en <= store_valid & ~halt;
      store_write <= store_valid;
    end
  end

  always_ff @(posedge clk) begin
    cw_addr <= store_addr;
    cw_data <= {8'd0, store_diff, store_intra, store_values};
  end

  // histogram update
  // The pipeline runs compare, read, wait, merge, increment and write. An
  // update merges the newest in-flight result of its word from the write
  // register or the two words written after it, and the macro is not read at
  // all in that case. The intra and difference updates of a group take
  // consecutive slots and never share a word, so an update never depends on
  // the one right before it.
  logic        upd_valid;
  logic [7:0]  upd_word;
  logic [1:0]  upd_lane;
  logic        look_valid;
  logic [7:0]  look_word;
  logic [1:0]  look_lane;
  logic [3:0]  look_sel;
  logic        fly_valid;
  logic [7:0]  fly_word;
  logic [1:0]  fly_lane;
  logic [3:0]  fly_sel;
  logic        merge_valid;
  logic [7:0]  merge_word;
  logic [1:0]  merge_lane;
  logic [3:0]  merge_sel;
  logic        incr_valid;
  logic [7:0]  incr_word;
  logic [1:0]  incr_lane;
  logic [31:0] incr_data;
  logic        write_valid;
  logic [31:0] written1;
  logic [31:0] written2;
  logic        match2;
  logic        match3;
  logic        match4;
  logic [3:0]  select;
  logic [31:0] merged;

  assign match2 = fly_valid & (fly_word == upd_word);
  assign match3 = merge_valid & (merge_word == upd_word);
  assign match4 = incr_valid & (incr_word == upd_word);
  assign select = {match4 & ~match3 & ~match2, match3 & ~match2, match2, ~(match2 | match3 | match4)};

  always_comb begin
    merged = ({32{merge_sel[0]}} & hu_rd_data)
           | ({32{merge_sel[1]}} & hu_wr_data)
           | ({32{merge_sel[2]}} & written1)
           | ({32{merge_sel[3]}} & written2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      look_valid <= 1'b0;
      fly_valid <= 1'b0;
      merge_valid <= 1'b0;
      incr_valid <= 1'b0;
      write_valid <= 1'b0;
      hu_rd_en <= 1'b0;
      hu_wr_en <= 1'b0;
    end else if (flush) begin
      upd_valid <= 1'b0;
      look_valid <= 1'b0;
      fly_valid <= 1'b0;
      merge_valid <= 1'b0;
      incr_valid <= 1'b0;
      write_valid <= 1'b0;
      hu_rd_en <= 1'b0;
      hu_wr_en <= 1'b0;
    end else begin
      upd_valid <= count_valid | (store_valid & ~store_noref);
      look_valid <= upd_valid;
      fly_valid <= look_valid;
      merge_valid <= fly_valid;
      incr_valid <= merge_valid;
      write_valid <= incr_valid;
      hu_rd_en <= upd_valid & select[0] & ~halt;
      hu_wr_en <= incr_valid & ~halt;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      upd_word <= {1'b0, count_band, count_intra[3:2]};
      upd_lane <= count_intra[1:0];
    end else begin
      upd_word <= 8'd80 + {1'b0, store_band, store_diff[3:2]};
      upd_lane <= store_diff[1:0];
    end

    look_word <= upd_word;
    look_lane <= upd_lane;
    look_sel <= select;
    hu_rd_addr <= upd_word;

    fly_word <= look_word;
    fly_lane <= look_lane;
    fly_sel <= look_sel;

    merge_word <= fly_word;
    merge_lane <= fly_lane;
    merge_sel <= fly_sel;

    incr_word <= merge_word;
    incr_lane <= merge_lane;
    incr_data <= merged;

    for (int k = 0; k < 4; k++) begin
      hu_wr_data[8*k +: 8] <= incr_data[8*k +: 8] + 8'(incr_lane == 2'(k));
    end
    hu_wr_addr <= incr_word;

    written1 <= hu_wr_data;
    written2 <= written1;
  end

  // end of precinct
  always_comb begin
    pipe_empty = ~(|take_valid) & (queue_count == '0) & ~pop_valid & ~term_valid & ~group_valid
               & ~req_valid & ~(|token_valid) & ~diff_valid & ~count_valid & ~store_valid
               & ~store_write & ~upd_valid & ~look_valid & ~fly_valid & ~merge_valid
               & ~incr_valid & ~write_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ending <= 1'b0;
      qz_done <= 1'b0;
    end else if (flush) begin
      ending <= 1'b0;
      qz_done <= 1'b0;
    end else begin
      ending <= (ending & ~pipe_empty) | take_end;
      qz_done <= ending & pipe_empty;
    end
  end

  assign busy = ending | qz_done | ~pipe_empty;

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ~(count_valid & store_valid & ~store_noref));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    upd_valid |-> ~(look_valid & (look_word == upd_word)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    hu_rd_en |-> ~((fly_valid & (fly_word == hu_rd_addr)) | (merge_valid & (merge_word == hu_rd_addr))
                 | (incr_valid & (incr_word == hu_rd_addr)) | (write_valid & (hu_wr_addr == hu_rd_addr))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (token_valid[2] & ~token_noref[2]) |-> rbq_rvalid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_valid[0] |-> ((take_band[0] < 5'd6) | ((take_band[0] >= 5'd8) & (take_band[0] < 5'd14))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take_valid[1] |-> (((take_band[1] >= 5'd6) & (take_band[1] < 5'd8)) | ((take_band[1] >= 5'd14) & (take_band[1] < 5'd20))));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (queue_count <= (QP+1)'(QUEUE_DEPTH)));

endmodule
