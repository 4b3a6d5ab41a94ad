module xse_xfer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int SETTLE_CYCLES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_load,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             test_en,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                   src_req;
  logic                   src_ack;
  logic                   src_armed;
  logic [SETTLE_BITS-1:0] src_settle;
  logic [WIDTH-1:0]       held;
  logic                   src_idle;

  logic                   dst_req;
  logic                   dst_ack;

  // source side

  xse_sync u_ack_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(dst_ack),
    .q(src_ack)
  );

  assign src_idle = src_armed & ~src_req & ~src_ack;
  assign src_busy = ~src_idle;

  // Each side's registers, but for its synchronizer, are clocked only for a step of the
  // handshake, so that a transfer that waits costs no clock.
  logic src_step;
  logic src_gclk;

  assign src_step = ~src_armed | (src_ack & src_req) | (src_idle & src_load);

  xse_clkgate u_src_clock (
    .clk(src_clk),
    .en(src_step),
    .test_en(test_en),
    .gclk(src_gclk)
  );

  // After a reset the source waits out the synchronizer and any request that
  // the destination may still be capturing, and only then looks for the
  // acknowledge low. SETTLE_CYCLES must cover two destination clock periods.
  always_ff @(posedge src_gclk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_settle <= '0;
      src_armed <= 1'b0;
    end else begin
      if (src_settle != SETTLE_BITS'(SETTLE_CYCLES))
        src_settle <= src_settle + 1'b1;
      if (src_settle == SETTLE_BITS'(SETTLE_CYCLES) && !src_ack)
        src_armed <= 1'b1;
    end
  end

  always_ff @(posedge src_gclk or negedge src_rst_n) begin
    if (!src_rst_n)
      src_req <= 1'b0;
    else if (src_idle && src_load)
      src_req <= 1'b1;
    else if (src_ack)
      src_req <= 1'b0;
  end

  // held set, no reset
  always_ff @(posedge src_gclk) begin
    if (src_idle && src_load)
      held <= src_data;
  end

  // destination side

  xse_sync u_req_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(src_req),
    .q(dst_req)
  );

  logic dst_step;
  logic dst_gclk;

  assign dst_step = (dst_req ^ dst_ack) | dst_valid;

  xse_clkgate u_dst_clock (
    .clk(dst_clk),
    .en(dst_step),
    .test_en(test_en),
    .gclk(dst_gclk)
  );

  always_ff @(posedge dst_gclk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= RESET_VALUE;
    end else begin
      dst_ack <= dst_req;
      dst_valid <= dst_req & ~dst_ack;
      if (dst_req && !dst_ack)
        dst_data <= held;
    end
  end

endmodule
