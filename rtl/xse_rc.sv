module xse_rc
  import xse_pkg::*;
#(
  parameter int NUM_SETTINGS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  input  logic             qz_done,
  input  prc_t             qz_prc,

  output logic             hs_half,
  output logic             hs_rd_en,
  output logic [7:0]       hs_rd_addr,
  input  logic [31:0]      hs_rd_data,
  output logic             hs_clr_en,
  output logic [7:0]       hs_clr_addr,

  output logic             dec_valid,
  input  logic             dec_ready,
  input  logic             dec_held,
  output prc_t             dec_prc,
  output logic [3:0]       dec_setting,
  output logic             dec_diff,
  output logic [3:0][12:0] dec_cbytes,
  output logic [3:0][14:0] dec_dbytes,
  output logic             dec_budget_err,

  output logic [1:0]       hm_free,
  input  logic             hm_clear_req,
  output logic             hm_clear_done
);

  localparam int PASSES = (16 + NUM_SETTINGS - 1) / NUM_SETTINGS;
  localparam int INDEX_BITS = $clog2(NUM_SETTINGS);
  localparam int STAGES = 8;
  localparam int WORDS = 160;
  localparam int MODE_WORDS = 80;

  // A search stream starts at least two idle cycles after the last read of
  // the stream before. The unit sums are read by the capture at stage 9 and
  // the next stream reaches them at stage 6, so they must not move earlier.
  localparam logic [1:0] GAP = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    DECIDE,
    LENGTH,
    HOLD
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       length;
    logic       mode;
    logic       pass;
    logic       first;
    logic       last;
    logic [4:0] band;
    logic [1:0] word;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       length;
    logic       mode;
    logic       pass;
    logic       last;
  } tail_t;

  state_t state;

  prc_t  pending_prc;
  logic  pending;
  prc_t  prc;
  logic  forced;
  logic  dirty;

  logic [20:0] offset;

  // reader
  logic       read_active;
  logic       read_length;
  logic       read_mode;
  logic       read_pass;
  logic [4:0] read_band;
  logic [1:0] read_word;
  logic       read_last;
  logic       read_issue;
  logic       reads_done;
  logic [2:0] stream;
  logic       stream_mode;
  logic       stream_pass;
  logic       stream_known;
  logic       stream_needed;
  logic [1:0] gap;
  logic [1:0] capturing;
  logic       start_search;

  tag_t  tag [STAGES];
  tail_t tail [STAGES:STAGES+1];
  logic [31:0][2:0] gain_table;
  logic [2:0] gain4;
  logic [2:0] gain5;

  // shared sums
  logic [3:0][7:0]  groups;
  logic [3:0][11:0] planes;
  logic [3:0][14:0] band_cost;

  // setting units and capture
  logic [NUM_SETTINGS-1:0]        unit_fit;
  logic [NUM_SETTINGS-1:0][20:0]  unit_excess;
  logic [NUM_SETTINGS-1:0]        active_mask;
  logic [NUM_SETTINGS-1:0]        final_mask;
  logic [NUM_SETTINGS-1:0]        take;
  logic [INDEX_BITS-1:0]          take_index_next;
  logic [INDEX_BITS-1:0]          take_index;
  logic                           any_fit;
  logic [1:0]                     found;
  logic [1:0][3:0]                best_setting;
  logic [1:0][20:0]               best_excess;
  logic                           use_diff;
  logic                           capture;

  // clear
  logic       clear_active;
  logic       clear_init;
  logic [7:0] clear_addr;
  logic [7:0] clear_left;
  logic       clear_issue;

  assign forced = prc.force_intra | ~prc.cfg.diff_en;
  assign dec_prc = prc;

  // stream order: intra and difference of pass 0, then of pass 1
  assign stream_mode = stream[0];
  assign stream_pass = stream[1];

  // A stream of pass 1 depends on the capture of its mode in pass 0.
  assign stream_known = !(stream_pass && capturing[stream_mode]);
  assign stream_needed = !(stream_mode && forced) && !(stream_pass && (PASSES == 1 || found[stream_mode]));
  assign start_search = (state == IDLE) && pending && !dirty && !clear_active;

  // engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      dec_valid <= 1'b0;
      dec_setting <= '0;
      dec_diff <= 1'b0;
      dec_budget_err <= 1'b0;
      read_active <= 1'b0;
      read_length <= 1'b0;
      read_mode <= 1'b0;
      read_pass <= 1'b0;
      read_band <= '0;
      read_word <= '0;
      reads_done <= 1'b0;
      stream <= '0;
      gap <= '0;
      capturing <= '0;
      found <= '0;
      best_setting <= '0;
      offset <= '0;
      hs_rd_en <= 1'b0;
      hs_rd_addr <= '0;
    end else if (flush) begin
      state <= IDLE;
      pending <= 1'b0;
      dec_valid <= 1'b0;
      read_active <= 1'b0;
      reads_done <= 1'b0;
      gap <= '0;
      capturing <= '0;
      hs_rd_en <= 1'b0;
    end else begin
      if (dec_valid && dec_ready)
        dec_valid <= 1'b0;

      // reads
      hs_rd_en <= read_issue;
      if (read_issue) begin
        hs_rd_addr <= (read_mode ? 8'(MODE_WORDS) : 8'd0) + {1'b0, read_band, read_word};
        read_word <= read_word - 2'd1;
        if (read_word == 2'd0)
          read_band <= read_band + 5'd1;
        if (read_last) begin
          read_active <= 1'b0;
          gap <= GAP;
          if (read_length)
            reads_done <= 1'b1;
          else
            capturing[read_mode] <= 1'b1;
        end
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      // capture of a mode at the end of each of its streams
      if (capture) begin
        capturing[tail[9].mode] <= 1'b0;
        if (!found[tail[9].mode] && (any_fit || PASSES == 1 || tail[9].pass)) begin
          found[tail[9].mode] <= any_fit;
          best_setting[tail[9].mode] <= 4'((tail[9].pass ? NUM_SETTINGS : 0) + int'(take_index));
        end
      end

      case (state)
        IDLE: begin
          if (start_search) begin
            state <= SEARCH;
            pending <= 1'b0;
            stream <= '0;
            found <= '0;
            offset <= 21'd263 - {2'b0, pending_prc.cfg.budget, 3'b0};
          end
        end

        SEARCH: begin
          if (!read_active && gap == 2'd0) begin
            if (stream[2]) begin
              if (capturing == 2'b00)
                state <= DECIDE;
            end else if (stream_known) begin
              stream <= stream + 3'd1;
              if (stream_needed) begin
                read_active <= 1'b1;
                read_length <= 1'b0;
                read_mode <= stream_mode;
                read_pass <= stream_pass;
                read_band <= '0;
                read_word <= 2'd3;
              end
            end
          end
        end

        DECIDE: begin
          state <= LENGTH;
          dec_setting <= use_diff ? best_setting[1] : best_setting[0];
          dec_diff <= use_diff;
          dec_budget_err <= use_diff ? !found[1] : !found[0];
          read_active <= 1'b1;
          read_length <= 1'b1;
          read_mode <= use_diff;
          read_pass <= 1'b0;
          read_band <= '0;
          read_word <= 2'd3;
          reads_done <= 1'b0;
        end

        LENGTH: begin
          if (tag[7].valid && tag[7].length && tag[7].last) begin
            state <= HOLD;
            dec_valid <= 1'b1;
          end
        end

        HOLD: begin
          if (!dec_valid && !clear_active)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (qz_done)
        pending <= 1'b1;
    end
  end

  assign read_issue = read_active && !halt;
  assign read_last = (read_band == 5'd19) && (read_word == 2'd0);

  always_ff @(posedge clk) begin
    if (start_search)
      prc <= pending_prc;
    if (qz_done)
      pending_prc <= qz_prc;
  end

  // Difference coding wins on a finer setting, or on the same setting at a
  // lower cost. Both excess values carry the same offset.
  assign use_diff = !forced && ((best_setting[1] < best_setting[0]) ||
                                ((best_setting[1] == best_setting[0]) && ($signed(best_excess[1]) < $signed(best_excess[0]))));

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++)
        tag[i] <= '0;
      tail[STAGES] <= '0;
      tail[STAGES+1] <= '0;
    end else if (flush) begin
      for (int i = 0; i < STAGES; i++)
        tag[i] <= '0;
      tail[STAGES] <= '0;
      tail[STAGES+1] <= '0;
    end else begin
      tag[0].valid <= read_issue;
      tag[0].length <= read_length;
      tag[0].mode <= read_mode;
      tag[0].pass <= read_pass;
      tag[0].first <= (read_band == 5'd0) && (read_word == 2'd3);
      tag[0].last <= read_last;
      tag[0].band <= read_band;
      tag[0].word <= read_word;
      for (int i = 1; i < STAGES; i++)
        tag[i] <= tag[i-1];
      tail[STAGES] <= '{tag[STAGES-1].valid, tag[STAGES-1].length, tag[STAGES-1].mode,
                        tag[STAGES-1].pass, tag[STAGES-1].last};
      tail[STAGES+1] <= tail[STAGES];
    end
  end

  assign gain_table = {36'd0, prc.cfg.gain};

  always_ff @(posedge clk) begin
    gain4 <= gain_table[tag[3].band];
    gain5 <= gain4;
  end

  xse_rc_sums u_sums (
    .clk(clk),
    .load_data(tag[2].valid),
    .data(hs_rd_data),
    .load_parts(tag[3].valid),
    .load_sums(tag[4].valid),
    .word(tag[4].word),
    .load_costs(tag[5].valid && !tag[5].length),
    .groups(groups),
    .planes(planes),
    .band_cost(band_cost)
  );

  // setting units
  for (genvar i = 0; i < NUM_SETTINGS; i++) begin : g_unit
    xse_rc_unit #(
      .NUM_SETTINGS(NUM_SETTINGS),
      .INDEX(i)
    ) u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .pass(tag[5].pass),
      .gain(gain5),
      .word(tag[5].word),
      .add(tag[5].valid && !tag[5].length),
      .first(tag[5].first),
      .band_cost(band_cost),
      .offset(offset),
      .excess(unit_excess[i])
    );

    assign unit_fit[i] = unit_excess[i][20];
    assign active_mask[i] = ((tail[8].pass ? NUM_SETTINGS : 0) + i) <= 15;
    assign final_mask[i] = ((tail[8].pass ? NUM_SETTINGS : 0) + i) == 15;
  end

  // First fitting unit, or the unit of setting 15 when none fits. Setting 15
  // is used then, and its cost decides between the modes.
  assign take = (unit_fit & active_mask) | final_mask;

  always_comb begin
    take_index_next = '0;
    for (int i = NUM_SETTINGS - 1; i >= 0; i--) begin
      if (take[i])
        take_index_next = INDEX_BITS'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_index <= '0;
      any_fit <= 1'b0;
    end else begin
      take_index <= take_index_next;
      any_fit <= |(unit_fit & active_mask);
    end
  end

  assign capture = tail[9].valid && !tail[9].length && tail[9].last;

  always_ff @(posedge clk) begin
    if (capture && !found[tail[9].mode] && (any_fit || PASSES == 1 || tail[9].pass))
      best_excess[tail[9].mode] <= unit_excess[take_index];
  end

  // length pass
  xse_rc_length u_length (
    .clk(clk),
    .rst_n(rst_n),
    .setting(dec_setting),
    .gain(gain4),
    .word(tag[4].word),
    .take(tag[5].valid && tag[5].length),
    .groups(groups),
    .planes(planes),
    .add(tag[6].valid && tag[6].length),
    .add_band(tag[6].band),
    .add_word(tag[6].word),
    .store(tag[7].valid && tag[7].length),
    .store_band(tag[7].band),
    .store_word(tag[7].word),
    .count_bytes(dec_cbytes),
    .data_bytes(dec_dbytes)
  );

  // Clear of the macro. The mode that the length pass does not read goes
  // first, and the other one only once all its reads are issued. The clear
  // after reset and BIST runs while the control unit holds halt, so halt
  // stops only the clear after a decision.
  assign clear_issue = clear_active && (clear_left != 8'd0) &&
                       (clear_init || (!halt && (clear_left > 8'(MODE_WORDS) || reads_done)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_init <= 1'b0;
      clear_addr <= '0;
      clear_left <= '0;
      hs_clr_en <= 1'b0;
      hs_clr_addr <= '0;
      hs_half <= 1'b0;
      hm_free <= 2'b00;
      hm_clear_done <= 1'b0;
      dirty <= 1'b1;
    end else if (flush) begin
      clear_active <= 1'b0;
      hs_clr_en <= 1'b0;
      hm_free <= 2'b00;
      hm_clear_done <= 1'b0;
      dirty <= 1'b1;
    end else begin
      hm_clear_done <= 1'b0;
      hs_clr_en <= clear_issue;
      if (clear_issue) begin
        hs_clr_addr <= clear_addr;
        clear_addr <= (clear_addr == 8'(WORDS - 1)) ? 8'd0 : clear_addr + 8'd1;
        clear_left <= clear_left - 8'd1;
      end

      if (state == IDLE && !clear_active && dirty && hm_clear_req) begin
        clear_active <= 1'b1;
        clear_init <= 1'b1;
        clear_addr <= '0;
        clear_left <= 8'(WORDS);
        hs_half <= 1'b0;
      end else if (start_search) begin
        hs_half <= pending_prc.half;
      end else if (state == DECIDE) begin
        clear_active <= 1'b1;
        clear_init <= 1'b0;
        clear_addr <= use_diff ? 8'd0 : 8'(MODE_WORDS);
        clear_left <= 8'(WORDS);
      end

      // The last write is at the macro while clear_left is 0, so the half
      // changes and hm_free rises only a cycle later.
      if (clear_active && clear_left == 8'd0) begin
        if (clear_init && !hs_half) begin
          hs_half <= 1'b1;
          clear_addr <= '0;
          clear_left <= 8'(WORDS);
        end else begin
          clear_active <= 1'b0;
          if (clear_init) begin
            hm_free <= 2'b11;
            hm_clear_done <= 1'b1;
            dirty <= 1'b0;
          end else begin
            hm_free[hs_half] <= 1'b1;
          end
        end
      end

      if (qz_done)
        hm_free[qz_prc.half] <= 1'b0;
    end
  end

  // a decision held back for a precinct that may be produced again stops the clock
  logic held;

  assign held = state == HOLD && dec_valid && dec_held && !clear_active;
  assign busy = (state != IDLE && !held) || pending || (dec_valid && !dec_held) || clear_active || dirty;

  // one precinct may wait while another is searched or held
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) qz_done |-> !pending || start_search);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hs_rd_en && hs_clr_en |-> hs_rd_addr != hs_clr_addr);

endmodule
