module xse_ring
  import xse_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_sdi,
  output logic         ring_sdo,
  input  logic         ring_upd,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  output cfg_t         cfg_pending,
  output logic         cfg_received,
  input  logic [101:0] status
);

  localparam cfg_t CFG_RESET = '{
    gain:    60'd0,
    refresh: 8'd0,
    budget:  16'd4096,
    height:  11'd1080,
    width64: 5'd30,
    diff_en: 1'b0,
    enable:  1'b0
  };

  logic [RING_BITS-1:0] shift;
  logic                 cfg_busy;
  logic                 upd_lost;
  logic [100:0]         status_ring;
  logic                 status_busy;

  // shift register and update; a register of zeros with a zero coming in keeps its clock stopped
  logic shift_step;
  logic shift_clk;

  assign shift_step = ring_upd | ring_sdi | (|shift);

  xse_clkgate u_shift_clock (
    .clk(ring_clk),
    .en(shift_step),
    .test_en(test_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
      upd_lost <= 1'b0;
    end else if (ring_upd) begin
      shift <= {10'd0, status_ring[100:69], upd_lost, status_ring[68:0]};
      upd_lost <= cfg_busy;
    end else begin
      shift <= {ring_sdi, shift[RING_BITS-1:1]};
    end
  end

  assign ring_sdo = shift[0];

  // configuration to the core
  xse_xfer #(
    .WIDTH($bits(cfg_t)),
    .RESET_VALUE(CFG_RESET),
    .SETTLE_CYCLES(2)
  ) u_cfg (
    .src_clk(ring_clk),
    .src_rst_n(ring_rst_n),
    .src_load(ring_upd),
    .src_data(shift[$bits(cfg_t)-1:0]),
    .src_busy(cfg_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .test_en(test_en),
    .dst_valid(cfg_received),
    .dst_data(cfg_pending)
  );

  // Status snapshots follow each other back to back. The guard of 64 cycles
  // covers about thirteen ring_clk periods, so that a short core reset cannot
  // change the held set while the ring side is still capturing it.
  xse_xfer #(
    .WIDTH(101),
    .SETTLE_CYCLES(64)
  ) u_status (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_load(!status_busy),
    .src_data({status[101:70], status[68:0]}),
    .src_busy(status_busy),
    .dst_clk(ring_clk),
    .dst_rst_n(ring_rst_n),
    .test_en(test_en),
    .dst_valid(),
    .dst_data(status_ring)
  );

endmodule
