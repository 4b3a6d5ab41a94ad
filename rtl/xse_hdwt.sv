module xse_hdwt
  import xse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic        flush,
  output logic        busy,

  input  logic        ln_valid,
  output logic        ln_ready,
  input  logic [11:0] ln_data0,
  input  logic [11:0] ln_data1,
  input  logic        ln_first,
  input  logic        ln_last,
  input  logic        ln_chroma,
  input  prc_t        ln_prc,

  output logic [1:0]  co_valid,
  input  logic        co_ready,
  output logic [11:0] co_data0,
  output logic [11:0] co_data1,
  output logic [4:0]  co_band0,
  output logic [4:0]  co_band1,
  output logic [9:0]  co_pos0,
  output logic [9:0]  co_pos1,
  output logic        co_start,
  output logic        co_end,
  output prc_t        co_prc
);

  typedef enum logic [2:0] {
    WAIT,
    START,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;
  logic   step;
  logic   take;
  logic   opens;
  logic   closes;
  logic   block0;
  logic   block1;
  logic   idle0;
  logic   idle1;
  logic   idle;

  assign take = ln_valid & ln_ready;
  assign opens = ln_valid & ln_first & ~ln_chroma & ~halt & idle;
  assign closes = take & ln_last & ln_chroma;
  assign idle = idle0 & idle1;

  // precinct sequence
  // The unit drains completely before co_end and takes no sample of the next
  // precinct before co_start, so two precincts never mix at the output. It is
  // idle whenever it waits, so busy is taken from the state alone.
  always_comb begin
    state_next = state;
    case (state)
      WAIT: begin
        if (opens) begin
          state_next = START;
        end
      end
      START: begin
        if (co_ready) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (closes) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (idle) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (co_ready) begin
          state_next = WAIT;
        end
      end
      default: begin
        state_next = WAIT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT;
      busy <= 1'b0;
      step <= 1'b1;
      ln_ready <= 1'b0;
      co_start <= 1'b0;
      co_end <= 1'b0;
    end else if (flush) begin
      state <= WAIT;
      busy <= 1'b0;
      step <= 1'b1;
      ln_ready <= 1'b0;
      co_start <= 1'b0;
      co_end <= 1'b0;
    end else begin
      state <= state_next;
      busy <= (state_next != WAIT);
      step <= ~(block0 | block1);
      ln_ready <= (state_next == RUN) & ~(block0 | block1) & ~halt;
      co_start <= (state_next == START);
      co_end <= (state_next == FINISH);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) & opens) begin
      co_prc <= ln_prc;
    end
  end

  xse_hdwt_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .step      (step),
    .in_valid  (take),
    .in_data   (ln_data0),
    .in_first  (ln_first),
    .in_last   (ln_last),
    .in_chroma (ln_chroma),
    .out_ready (co_ready),
    .out_valid (co_valid[0]),
    .out_data  (co_data0),
    .out_band  (co_band0),
    .out_pos   (co_pos0),
    .block     (block0),
    .idle      (idle0)
  );

  xse_hdwt_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (flush),
    .step      (step),
    .in_valid  (take),
    .in_data   (ln_data1),
    .in_first  (ln_first),
    .in_last   (ln_last),
    .in_chroma (ln_chroma),
    .out_ready (co_ready),
    .out_valid (co_valid[1]),
    .out_data  (co_data1),
    .out_band  (co_band1),
    .out_pos   (co_pos1),
    .block     (block1),
    .idle      (idle1)
  );

  a_wait_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    state == WAIT |-> idle);

  a_take_step: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ln_ready |-> step);

endmodule
