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
  input  logic [1:0]      end_due,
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
  logic [1:0]       queue_old;
  logic [1:0]       queue_due;
  logic             taken;
  logic             in_sync;
  logic [9:0]       in_precinct;
  logic             frame_read;
  logic [1:0]       in_starts;
  logic [1:0]       starts_next;
  logic             in_early;
  logic             in_take;

  assign rin_tready = !halt && queue_count != 2'd2 && !frame_read;
  assign in_take = rin_tvalid && rin_tready;

  // Stop after the last precinct of the frame until the next frame starts. Frame starts are
  // counted from the latest rin_tuser, which came before its own frame start when early is
  // set, so a frame whose last packet ends after the next start stops nothing.
  assign starts_next = in_starts + 2'(frame_start && in_starts != 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sync <= 1'b0;
      in_precinct <= '0;
      frame_read <= 1'b0;
      in_starts <= '0;
      in_early <= 1'b0;
    end else if (flush || restart) begin
      in_sync <= 1'b0;
      in_precinct <= '0;
      frame_read <= 1'b0;
      in_starts <= '0;
      in_early <= 1'b0;
    end else begin
      in_starts <= starts_next;
      if (frame_start)
        frame_read <= 1'b0;
      if (in_take) begin
        if (rin_tuser) begin
          in_sync <= 1'b1;
          in_starts <= '0;
          in_early <= starts_next == '0;
        end
        if (rin_tlast) begin
          in_precinct <= rin_tuser ? 10'd1 : in_precinct + 10'd1;
          if ((rin_tuser || (in_sync && starts_next <= {1'b0, in_early}))
              && (rin_tuser ? 10'd1 : in_precinct + 10'd1) == precincts)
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
  logic        head_old;
  logic        head_pop;
  logic        head_due;

  assign head_valid = queue_count != 2'd0;
  assign {head_user, head_last, head_data} = queue[queue_ptr];
  assign head_old = queue_old[queue_ptr];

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

  // A word taken before the vid_tuser beat of the next frame belongs to the frame in progress,
  // one taken at that beat or later to the next frame. The frame start reaches this unit a
  // cycle after the beat, so a word taken in the cycle before it (taken) is the next frame's.
  // A word of an ended frame also carries whether its frame is the due frame, the ended frame
  // whose starts the vertical transform still shows (end_due).
  logic mark_due;
  logic ended_starts;

  // The frame that ends at a frame start becomes the due frame unless an earlier ended frame
  // still has a start due. A frame that ends while one is due has no line pair, because the
  // line buffer takes no odd line of the next pair before the due start, so it starts nothing.
  assign mark_due = !(ended_starts && end_due != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_old <= '0;
      queue_due <= '0;
      taken <= 1'b0;
    end else if (flush) begin
      queue_old <= '0;
      queue_due <= '0;
      taken <= 1'b0;
    end else begin
      taken <= in_take;
      for (int s = 0; s < 2; s++)
        if (in_take && (queue_ptr ^ queue_count[0]) == 1'(s)) begin
          queue_old[s] <= 1'b0;
          queue_due[s] <= 1'b0;
        end else if (frame_start) begin
          if (taken && (queue_ptr ^ (queue_count == 2'd2)) == 1'(s)) begin
            queue_old[s] <= 1'b0;
            queue_due[s] <= 1'b0;
          end else begin
            queue_old[s] <= 1'b1;
            queue_due[s] <= queue_old[s] ? queue_due[s] && !mark_due : mark_due;
          end
        end
    end
  end

  // packet state at the head
  logic        sync;
  logic [9:0]  precinct;
  logic [10:0] word;
  logic        broken;
  logic [1:0]  prod_seen;
  logic [1:0][9:0] prod_last;
  logic        ended_packets;
  logic        packet_due;
  logic [1:0]  ended_due;
  logic [1:0]  ended_seen;
  logic [1:0][9:0] ended_last;
  logic        ended_start;

  logic [9:0]  head_precinct;
  logic [10:0] head_word;
  logic        head_broken;
  logic        head_half;
  logic        head_ended;
  logic        head_next;
  logic        late_new;
  logic        late_ended;
  logic        late;
  logic        overlong;
  logic        skip;
  logic        allowed;
  logic        passed;
  logic        load;
  logic        head_complete;
  logic        head_wrong;
  logic [1:0]  dropped;

  assign head_precinct = head_user ? 10'd0 : precinct;
  assign head_word = head_user ? 11'd0 : word;
  assign head_broken = head_user ? 1'b0 : broken;
  assign head_half = head_precinct[0];

  // A packet belongs to the frame whose rin_tuser opened it. A packet of an ended frame is
  // matched against the due frame's own starts when it is of that frame, and dropped at once
  // otherwise, or when its half has no start of that frame due. end_due shows the frame in
  // progress once its video has ended, so it counts only while ended_starts is set.
  // Starts of a half come in index order within a frame, so a packet is late once its index is
  // at or below the last start of its half. Both records are compared from registers and the
  // head word only selects the result, which keeps the queue read off the comparators.
  assign ended_due = {2{ended_starts}} & end_due;
  assign head_ended = ended_packets && (!head_user || head_old);
  assign head_due = head_user ? queue_due[queue_ptr] : packet_due;
  assign head_next = head_user ? !head_old : sync && !ended_packets;
  assign late_new = head_user ? prod_seen[0]
                              : prod_seen[precinct[0]] && precinct <= prod_last[precinct[0]];
  assign late_ended = !(head_due && ended_due[head_half])
                    || (head_user ? ended_seen[0]
                                  : ended_seen[precinct[0]] && precinct <= ended_last[precinct[0]]);
  assign late = head_ended ? late_ended : late_new;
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

  // A whole reference, or the half of a wrong-length packet, that no production start has
  // taken yet is kept, so the packet of the precinct after next waits for that start. A whole
  // packet holds its half from the cycle after its last word is loaded, ahead of the write.
  logic [1:0] waiting;
  logic [1:0] held;
  logic       req_complete;

  always_comb
    for (int h = 0; h < 2; h++)
      held[h] = waiting[h] || (rbw_req && req_complete && rbw_half == 1'(h));

  // A packet of the next frame for a half on which the ended frame still has a start due
  // waits for that start (M2): the packet opened by a rin_tuser taken at the next frame's
  // vid_tuser beat or later. A rin_tuser word at the head on the frame start's cycle waits
  // that cycle, before the ended frame's record is handed over.
  (* keep *) logic next_wait;

  assign next_wait = (head_next && ended_due[head_half]) || (head_user && frame_start);
  assign allowed = !(prod_start && prod_half == head_half)
                 && !(held[head_half] && head_word == 11'd0)
                 && (!half_busy[head_half] || (cod_active && cod_rb_half == head_half && passed))
                 && !next_wait;
  assign load = head_valid && (sync || head_user) && !skip && !halt && allowed && (!rbw_req || rbw_gnt);
  // a rin_tuser word at the head on the frame start's cycle is judged a cycle later, against
  // the new frame's record
  assign head_pop = head_valid && !halt && !(head_user && frame_start) && (!(sync || head_user) || skip || load);
  assign head_complete = head_last && !head_broken && head_word == packet_words - 11'd1;

  // a wrong-length packet whose last word leaves the queue before its production start holds its half
  assign head_wrong = head_pop && (sync || head_user) && head_last && !late && !head_complete
                    && (overlong || !head_broken);

  // Starts from the next frame start up to the ended frame's last start are the ended
  // frame's. They must not enter the new frame's record, or its packet of the same index is
  // late. The ended frame has a start due while end_due is set, which it is from the cycle
  // after the frame start up to that last start, whatever its index, so ended_starts follows
  // it and a start of the new frame never sees it set. The ended frame's own record leaves
  // out a start of index 0 (k = 0), which nothing needs, since end_due drops at that start
  // and its late packets are dropped by end_due alone.
  assign ended_start = prod_start && (frame_start || ended_starts) && prod_index != 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ended_starts <= 1'b0;
    else if (flush)
      ended_starts <= 1'b0;
    else if (frame_start)
      ended_starts <= 1'b1;
    else if (end_due == 2'b00)
      ended_starts <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync <= 1'b0;
      precinct <= '0;
      word <= '0;
      broken <= 1'b0;
      prod_seen <= '0;
      prod_last <= '0;
      ended_packets <= 1'b0;
      packet_due <= 1'b0;
      ended_seen <= '0;
      ended_last <= '0;
    end else if (flush || restart) begin
      sync <= 1'b0;
      precinct <= '0;
      word <= '0;
      broken <= 1'b0;
      prod_seen <= '0;
      ended_packets <= 1'b0;
      packet_due <= 1'b0;
    end else begin
      // the due frame keeps its record until its last start
      if (frame_start) begin
        prod_seen <= '0;
        ended_packets <= 1'b1;
        packet_due <= ended_packets ? packet_due && !mark_due : mark_due;
        if (mark_due) begin
          ended_seen <= prod_seen;
          ended_last <= prod_last;
        end
      end
      if (head_pop && head_user) begin
        if (!head_old)
          ended_packets <= 1'b0;
        packet_due <= head_due;
      end
      if (ended_start) begin
        ended_seen[prod_half] <= 1'b1;
        ended_last[prod_half] <= prod_index;
      end else if (prod_start) begin
        // the ended frame's start of index 0 stays out of the new frame's record
        if (!(frame_start || ended_starts))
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

  // A half on which the ended frame starts nothing more gives up what it holds in the cycle
  // after the frame start, and takes nothing from the ended frame's packets after that.
  always_comb
    for (int h = 0; h < 2; h++)
      dropped[h] = ended_packets && !ended_due[h];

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
        else if (head_wrong && head_half == 1'(h))
          waiting[h] <= 1'b1;
        else if (dropped[h])
          waiting[h] <= 1'b0;
        else if (rbw_req && rbw_gnt && req_complete && rbw_half == 1'(h))
          waiting[h] <= 1'b1;
        else if (settle[0] && !ended_due[h])
          waiting[h] <= 1'b0;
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
        else if ((prod_start && prod_half == 1'(h)) || dropped[h])
          ref_ok[h] <= 1'b0;
        else if (rbw_req && rbw_gnt && req_complete && rbw_half == 1'(h)) begin
          ref_ok[h] <= 1'b1;
          ref_idx[h] <= req_precinct;
        end else if (settle[0] && !ended_due[h])
          ref_ok[h] <= 1'b0;
      end
    end
  end

  // A head word that waits for its half stops the clock; the grant is left out because a
  // waiting request keeps the clock on by itself. The edge after a transfer is kept, so that
  // taken never stays set into a later frame start.
  assign busy = head_valid && !halt && (!(sync || head_user) || skip || allowed) || rbw_req || settle != '0
              || taken;

endmodule
