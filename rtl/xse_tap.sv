module xse_tap
  import xse_pkg::*;
(
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_sel,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  output logic        bist_run,
  input  logic        bist_active,
  input  logic [15:0] bist_fail_map
);

  logic [TDR_BITS-1:0] shift;
  logic                run;
  logic                run_pending;
  logic                run_busy;
  logic [19:0]         status_tck;

  logic                run_valid;
  logic                run_core;
  logic                run_last;
  logic                active_last;
  logic                done;
  logic                status_busy;

  // data register
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      shift <= '0;
    else if (tap_sel && tap_capture)
      shift <= {4'd0, status_tck};
    else if (tap_sel && tap_shift)
      shift <= {tap_tdi, shift[TDR_BITS-1:1]};
  end

  assign tap_tdo = shift[0];

  // The run bit waits here when Update-DR comes while the previous value is
  // still crossing, so the core always ends with the last value written.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      run <= 1'b0;
      run_pending <= 1'b0;
    end else if (tap_sel && tap_update) begin
      run <= shift[0];
      run_pending <= 1'b1;
    end else if (!run_busy) begin
      run_pending <= 1'b0;
    end
  end

  xse_xfer #(
    .WIDTH(1),
    .SETTLE_CYCLES(2)
  ) u_run (
    .src_clk(tap_tck),
    .src_rst_n(tap_trst_n),
    .src_load(run_pending),
    .src_data(run),
    .src_busy(run_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .test_en(test_en),
    .dst_valid(run_valid),
    .dst_data(run_core)
  );

  // start and result in the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      bist_run <= 1'b0;
      active_last <= 1'b0;
      done <= 1'b0;
    end else begin
      run_last <= run_core;
      bist_run <= run_valid & run_core & ~run_last;
      active_last <= bist_active;
      if (bist_run)
        done <= 1'b0;
      else if (active_last && !bist_active)
        done <= 1'b1;
    end
  end

  // The guard of 64 cycles covers about five tap_tck periods for a short
  // core reset in the middle of a status transfer.
  xse_xfer #(
    .WIDTH(20),
    .SETTLE_CYCLES(64)
  ) u_status (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_load(!status_busy),
    .src_data({run_core, bist_fail_map, |bist_fail_map, done, bist_active}),
    .src_busy(status_busy),
    .dst_clk(tap_tck),
    .dst_rst_n(tap_trst_n),
    .test_en(test_en),
    .dst_valid(),
    .dst_data(status_tck)
  );

endmodule
