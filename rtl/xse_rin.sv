module xse_rin
  import xse_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            halt,
  input  logic            flush,
  input  logic            restart,
  output logic            busy,

  input  logic [63:0]     rin_tdata,
  input  logic            rin_tvalid,
  output logic            rin_tready,
  input  logic            rin_tlast,
  input  logic            rin_tuser,

  input  logic            frame_start,
  input  cfg_t            frame_cfg,

  input  logic            prod_start,
  input  logic            prod_half,
  input  logic [9:0]      prod_index,
  input  logic [1:0]      half_busy,
  input  logic            cod_active,
  input  logic            cod_rb_half,
  input  logic [10:0]     cod_rb_pos,

  output logic            rbw_req,
  output logic            rbw_half,
  output logic [10:0]     rbw_addr,
  output logic [63:0]     rbw_data,
  input  logic            rbw_gnt,

  output logic [1:0]      ref_ok,
  output logic [1:0][9:0] ref_idx
);

  // expected packet length and precinct count of the latest frame
  logic [4:0]  width64;
  logic [9:0]  precincts;
  logic [10:0] block_part;
  logic [6:0]  ceil_part;
  logic [10:0] blocks;
  logic [10:0] packet_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width64 <= 5'd30;
      precincts <= 10'd540;
    end else if (frame_start) begin
      width64 <= frame_cfg.width64;
      precincts <= frame_cfg.height[10:1];
    end
  end

  // the packet length follows width64 through three registers, clocked for three cycles after a
  // frame start
  logic [2:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 3'b111;
    else
      settle <= {settle[1:0], frame_start};
  end

  always_ff @(posedge clk) begin
    block_part <= 11'((12'(width64) * 12'd45) >> 2);
    ceil_part <= 7'((6'(width64) + 6'd1) >> 1) + 7'((6'(width64) + 6'd3) >> 2);
    blocks <= block_part + 11'(ceil_part) + 11'(width64[1:0] != 2'd0);
    packet_words <= {blocks[9:0], 1'b0} + blocks;
  end

  // input queue of two words
  logic [1:0]       queue_count;
  logic             queue_ptr;
  logic [1:0][65:0] queue;
  logic             in_sync;
  logic [9:0]       in_precinct;
  logic             frame_read;
  logic             in_take;

  assign rin_tready = !halt && queue_count != 2'd2 && !frame_read;
  assign in_take = rin_tvalid && rin_tready;

  // stop after the last precinct of the frame until the next frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      in_precinct <= '0;
      frame_read <= 1'b0;
    end else if (flush || restart) begin
      in_sync <= 1'b0;
      in_precinct <= '0;
      frame_read <= 1'b0;
    end else begin
      if (frame_start)
        frame_read <= 1'b0;
      if (in_take) begin
        if (rin_tuser)
          in_sync <= 1'b1;
        if (rin_tlast) begin
          in_precinct <= rin_tuser ? 10'd1 : in_precinct + 10'd1;
          if ((rin_tuser || in_sync) && (rin_tuser ? 10'd1 : in_precinct + 10'd1) == precincts)
            frame_read <= 1'b1;
        end else if (rin_tuser)
          in_precinct <= '0;
      end
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        head_pop;

  assign head_valid = queue_count != 2'd0;
  assign {head_user, head_last, head_data} = queue[queue_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_ptr <= 1'b0;
    end else if (flush) begin
      queue_count <= '0;
      queue_ptr <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(in_take) - 2'(head_pop);
      if (head_pop)
        queue_ptr <= !queue_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take)
      queue[queue_ptr ^ queue_count[0]] <= {rin_tuser, rin_tlast, rin_tdata};
  end

  // packet state at the head
  logic        sync;
  logic [9:0]  precinct;
  logic [10:0] word;
  logic        broken;
  logic [1:0]  prod_seen;
  logic [1:0][9:0] prod_last;

  logic [9:0]  head_precinct;
  logic [10:0] head_word;
  logic        head_broken;
  logic        head_half;
  logic        late;
  logic        overlong;
  logic        skip;
  logic        allowed;
  logic        passed;
  logic        load;
  logic        head_complete;

  assign head_precinct = head_user ? 10'd0 : precinct;
  assign head_word = head_user ? 11'd0 : word;
  assign head_broken = head_user ? 1'b0 : broken;
  assign head_half = head_precinct[0];
  assign late = prod_seen[head_half] && prod_last[head_half] == head_precinct;
  assign overlong = head_word >= packet_words;
  assign skip = late || overlong;

  // refill behind the coder, one macro at a time
  always_comb begin
    if (!head_word[10] && !head_word[9])
      passed = cod_rb_pos >= 11'd512;
    else if (!head_word[10])
      passed = cod_rb_pos >= 11'd1024;
    else
      passed = cod_rb_pos >= 11'd1083;
  end

  // a whole reference that no production start has taken yet is kept, so the
  // packet of the precinct after next waits for that start
  logic [1:0] waiting;

  assign allowed = !(prod_start && prod_half == head_half)
                 && !(waiting[head_half] && head_word == 11'd0)
                 && (!half_busy[head_half] || (cod_active && cod_rb_half == head_half && passed));
  assign load = head_valid && (sync || head_user) && !skip && !halt && allowed && (!rbw_req || rbw_gnt);
  assign head_pop = head_valid && !halt && (!(sync || head_user) || skip || load);
  assign head_complete = head_last && !head_broken && head_word == packet_words - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 1'b0;
      precinct <= '0;
      word <= '0;
      broken <= 1'b0;
      prod_seen <= '0;
      prod_last <= '0;
    end else if (flush || restart) begin
      sync <= 1'b0;
      precinct <= '0;
      word <= '0;
      broken <= 1'b0;
      prod_seen <= '0;
    end else begin
      if (frame_start)
        prod_seen <= '0;
      if (prod_start) begin
        prod_seen[prod_half] <= 1'b1;
        prod_last[prod_half] <= prod_index;
      end

      if (head_pop && (sync || head_user)) begin
        sync <= 1'b1;
        if (head_last) begin
          precinct <= head_precinct + 10'd1;
          word <= '0;
          broken <= 1'b0;
        end else begin
          precinct <= head_precinct;
          word <= overlong ? head_word : head_word + 11'd1;
          broken <= head_broken || skip;
        end
      end

      // a production start on the half ends the packet being written there
      if (prod_start && prod_half == precinct[0] && word != 11'd0 && !(head_pop && head_last))
        broken <= 1'b1;
    end
  end

  // write request
  logic       req_complete;
  logic [9:0] req_precinct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rbw_req <= 1'b0;
      req_complete <= 1'b0;
    end else if (flush || restart) begin
      rbw_req <= 1'b0;
      req_complete <= 1'b0;
    end else if (prod_start && rbw_req && prod_half == rbw_half && !rbw_gnt) begin
      rbw_req <= 1'b0;
      req_complete <= 1'b0;
    end else if (load) begin
      rbw_req <= 1'b1;
      req_complete <= head_complete;
    end else if (rbw_gnt) begin
      rbw_req <= 1'b0;
      req_complete <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rbw_half <= head_half;
      rbw_addr <= head_word;
      rbw_data <= head_data;
      req_precinct <= head_precinct;
    end
  end

  // reference state of each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else if (flush || restart) begin
      waiting <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (prod_start && prod_half == 1'(h))
          waiting[h] <= 1'b0;
        else if (rbw_req && rbw_gnt && req_complete && rbw_half == 1'(h))
          waiting[h] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ok <= '0;
      ref_idx <= '0;
    end else if (flush || restart) begin
      ref_ok <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (load && head_half == 1'(h) && head_word == 11'd0)
          ref_ok[h] <= 1'b0;
        else if (prod_start && prod_half == 1'(h) && prod_index != ref_idx[h])
          ref_ok[h] <= 1'b0;
        else if (rbw_req && rbw_gnt && req_complete && rbw_half == 1'(h)) begin
          ref_ok[h] <= 1'b1;
          ref_idx[h] <= req_precinct;
        end
      end
    end
  end

  // A head word that waits for its half stops the clock; the grant is left out because a
  // waiting request keeps the clock on by itself.
  assign busy = head_valid && !halt && (!(sync || head_user) || skip || allowed) || rbw_req || settle != '0;

endmodule
