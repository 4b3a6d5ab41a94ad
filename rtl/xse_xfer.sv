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

  // After a reset the source waits out the synchronizer and any request that
  // the destination may still be capturing, and only then looks for the
  // acknowledge low. SETTLE_CYCLES must cover two destination clock periods.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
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

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n)
      src_req <= 1'b0;
    else if (src_idle && src_load)
      src_req <= 1'b1;
    else if (src_ack)
      src_req <= 1'b0;
  end

  // held set, no reset
  always_ff @(posedge src_clk) begin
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

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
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
