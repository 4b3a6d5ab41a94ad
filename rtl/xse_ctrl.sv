module xse_ctrl
  import xse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  cfg_t         ring_cfg,
  input  logic         ring_cfg_valid,
  output cfg_t         cfg_pending,

  input  logic         frame_start,
  input  cfg_t         frame_cfg,
  output logic         frame_force_intra,
  output logic         restart,
  output logic         rin_restart,

  input  logic         prod_start,
  input  logic         prod_half,
  input  logic         cod_done,
  input  logic         cod_half,
  input  logic [3:0]   cod_setting,
  input  logic         cod_diff,
  input  logic         cod_budget_err,
  input  logic [1:0]   hm_free,
  output logic [1:0]   half_busy,

  input  logic         overrun,
  input  logic         ref_missing,
  input  logic         line_error,
  output logic [101:0] status,

  output logic         hm_clear_req,
  input  logic         hm_clear_done,

  input  logic         bist_run,
  input  logic         out_quiet,
  output logic         mbist_start,
  input  logic         mbist_done,
  output logic         bist_active,
  output logic         halt,
  output logic         flush,
  output logic         gate_force,
  output logic         busy
);

  typedef enum logic [2:0] {
    INIT_CLEAR,
    RUN,
    QUIET,
    FLUSH,
    IDLE_IN,
    MARCH,
    IDLE_OUT,
    CLEAR
  } state_t;

  state_t      state;
  logic        idle_count;
  logic        bist_pending;

  logic        fresh;
  logic [4:0]  last_width64;
  logic [10:0] last_height;
  logic [7:0]  period_pos;
  logic        size_change;
  logic [7:0]  frame_pos;
  logic [7:0]  next_pos;
  logic        size_restart;

  logic [1:0]  done_seen;

  logic [15:0] frames;
  logic [15:0] precincts;
  logic [15:0] overruns;
  logic [7:0]  budget_errors;
  logic [7:0]  ref_missing_count;
  logic [3:0]  last_setting;
  logic        last_diff;
  logic [7:0]  cfg_count;
  logic [15:0] cfg_budget;
  logic [7:0]  line_errors;

  assign cfg_pending = ring_cfg;

  // reset clear, BIST entry and exit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT_CLEAR;
      idle_count <= 1'b0;
      bist_pending <= 1'b0;
      halt <= 1'b1;
      flush <= 1'b0;
      hm_clear_req <= 1'b1;
      mbist_start <= 1'b0;
      bist_active <= 1'b0;
      restart <= 1'b0;
    end else begin
      flush <= 1'b0;
      mbist_start <= 1'b0;
      restart <= 1'b0;

      if (bist_run && !bist_active)
        bist_pending <= 1'b1;

      case (state)
        INIT_CLEAR: begin
          if (hm_clear_done) begin
            hm_clear_req <= 1'b0;
            halt <= 1'b0;
            restart <= 1'b1;
            state <= RUN;
          end
        end

        RUN: begin
          if (bist_pending) begin
            bist_pending <= 1'b0;
            bist_active <= 1'b1;
            halt <= 1'b1;
            state <= QUIET;
          end
        end

        QUIET: begin
          if (out_quiet) begin
            flush <= 1'b1;
            state <= FLUSH;
          end
        end

        FLUSH: begin
          idle_count <= 1'b0;
          state <= IDLE_IN;
        end

        IDLE_IN: begin
          idle_count <= 1'b1;
          if (idle_count) begin
            mbist_start <= 1'b1;
            state <= MARCH;
          end
        end

        MARCH: begin
          idle_count <= 1'b0;
          if (mbist_done)
            state <= IDLE_OUT;
        end

        IDLE_OUT: begin
          idle_count <= 1'b1;
          if (idle_count) begin
            hm_clear_req <= 1'b1;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          if (hm_clear_done) begin
            hm_clear_req <= 1'b0;
            halt <= 1'b0;
            bist_active <= 1'b0;
            restart <= 1'b1;
            state <= RUN;
          end
        end

        default: begin
          state <= INIT_CLEAR;
        end
      endcase
    end
  end

  assign gate_force = halt | flush;

  // frame state
  assign size_change = (frame_cfg.width64 != last_width64) || (frame_cfg.height != last_height);
  // a refresh period lowered below the current phase wraps at once
  assign frame_pos = (size_change || period_pos >= frame_cfg.refresh) ? 8'd0 : period_pos;
  assign next_pos = frame_pos + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      last_width64 <= 5'd30;
      last_height <= 11'd1080;
      period_pos <= 8'd0;
      frame_force_intra <= 1'b1;
      size_restart <= 1'b0;
    end else begin
      size_restart <= 1'b0;
      if (restart) begin
        fresh <= 1'b1;
        period_pos <= 8'd0;
      end else if (frame_start) begin
        fresh <= 1'b0;
        last_width64 <= frame_cfg.width64;
        last_height <= frame_cfg.height;
        frame_force_intra <= fresh | size_change | ~frame_cfg.diff_en |
                             (frame_cfg.refresh != 8'd0 && frame_pos == 8'd0);
        size_restart <= size_change & ~fresh;
        if (next_pos >= frame_cfg.refresh)
          period_pos <= 8'd0;
        else
          period_pos <= next_pos;
      end
    end
  end

  assign rin_restart = restart | size_restart;

  // buffer halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      done_seen <= 2'b00;
    end else if (flush) begin
      half_busy <= 2'b00;
      done_seen <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (prod_start && prod_half == 1'(h)) begin
          half_busy[h] <= 1'b1;
          done_seen[h] <= 1'b0;
        end else if (half_busy[h] && done_seen[h] && hm_free[h]) begin
          half_busy[h] <= 1'b0;
          done_seen[h] <= 1'b0;
        end else if (half_busy[h] && cod_done && cod_half == 1'(h)) begin
          done_seen[h] <= 1'b1;
        end
      end
    end
  end


  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      precincts <= '0;
      overruns <= '0;
      budget_errors <= '0;
      ref_missing_count <= '0;
      last_setting <= '0;
      last_diff <= 1'b0;
      cfg_count <= '0;
      cfg_budget <= '0;
      line_errors <= '0;
    end else begin
      if (frame_start)
        frames <= frames + 1'b1;
      if (cod_done) begin
        precincts <= precincts + 1'b1;
        last_setting <= cod_setting;
        last_diff <= cod_diff;
      end
      if (cod_done && cod_budget_err)
        budget_errors <= budget_errors + 1'b1;
      if (overrun)
        overruns <= overruns + 1'b1;
      if (ref_missing)
        ref_missing_count <= ref_missing_count + 1'b1;
      if (ring_cfg_valid) begin
        cfg_count <= cfg_count + 1'b1;
        cfg_budget <= ring_cfg.budget;
      end
      if (line_error)
        line_errors <= line_errors + 1'b1;
    end
  end

  // The unit is clocked outside RUN, for a BIST request, for its own pulses to clear, and for
  // an event from another unit.
  assign busy = state != RUN | bist_pending | (bist_run & ~bist_active) | flush | restart | mbist_start
              | size_restart | frame_start | prod_start | cod_done | overrun | ref_missing
              | ring_cfg_valid | line_error | (|(half_busy & done_seen & hm_free));

  // bit 69 is upd_lost, which the ring adds on its own side
  assign status = {line_errors, cfg_budget, cfg_count, 1'b0, last_diff, last_setting,
                   ref_missing_count, budget_errors, overruns, precincts, frames};

endmodule
