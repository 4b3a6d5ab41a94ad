module xse_hbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  input  logic             hu_half,
  input  logic             hu_rd_en,
  input  logic [7:0]       hu_rd_addr,
  output logic [31:0]      hu_rd_data,
  input  logic             hu_wr_en,
  input  logic [7:0]       hu_wr_addr,
  input  logic [31:0]      hu_wr_data,

  input  logic             hs_half,
  input  logic             hs_rd_en,
  input  logic [7:0]       hs_rd_addr,
  output logic [31:0]      hs_rd_data,
  input  logic             hs_clr_en,
  input  logic [7:0]       hs_clr_addr,

  input  logic             mem_clk,
  output logic             mem_en,
  input  logic             scan_mode,
  input  logic             bist_clk,
  input  logic             bist_en,
  input  logic             bist_a_men,
  input  logic             bist_a_wen,
  input  logic             bist_a_ren,
  input  logic [7:0]       bist_a_addr,
  input  logic [31:0]      bist_a_din,
  output logic [1:0][31:0] bist_a_dout,
  input  logic             bist_b_men,
  input  logic             bist_b_wen,
  input  logic             bist_b_ren,
  input  logic [7:0]       bist_b_addr,
  input  logic [31:0]      bist_b_din,
  output logic [1:0][31:0] bist_b_dout
);

  logic [1:0]       update_read;
  logic [1:0]       search_read;
  logic [1:0]       update_write;
  logic [1:0]       search_clear;
  logic [1:0]       capture_load;
  logic [1:0][31:0] macro_dout;
  logic [1:0][31:0] capture;
  logic [1:0]       update_half;
  logic [1:0]       search_half;

  // macro decode, HM0 serves even precincts and HM1 odd ones
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      update_read[m] = hu_rd_en & ~halt & (hu_half == m[0]);
      search_read[m] = hs_rd_en & ~halt & (hs_half == m[0]);
      update_write[m] = hu_wr_en & ~halt & (hu_half == m[0]);
      search_clear[m] = hs_clr_en & (hs_half == m[0]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    xse_sram_dp256x32 u_sram (
      .clk         (mem_clk),
      .scan_mode   (scan_mode),
      .a_men       (update_read[m] | search_read[m]),
      .a_ren       (update_read[m] | search_read[m]),
      .a_addr      (update_read[m] ? hu_rd_addr : hs_rd_addr),
      .a_dout      (macro_dout[m]),
      .b_men       (update_write[m] | search_clear[m]),
      .b_wen       (update_write[m] | search_clear[m]),
      .b_addr      (update_write[m] ? hu_wr_addr : hs_clr_addr),
      .b_din       (update_write[m] ? hu_wr_data : 32'd0),
      .bist_clk    (bist_clk),
      .bist_en     (bist_en),
      .bist_a_men  (bist_a_men),
      .bist_a_wen  (bist_a_wen),
      .bist_a_ren  (bist_a_ren),
      .bist_a_addr (bist_a_addr),
      .bist_a_din  (bist_a_din),
      .b_dout      (bist_b_dout[m]),
      .bist_b_men  (bist_b_men),
      .bist_b_wen  (bist_b_wen),
      .bist_b_ren  (bist_b_ren),
      .bist_b_addr (bist_b_addr),
      .bist_b_din  (bist_b_din)
    );

    // capture at the macro pins, one cycle after the read
    always_ff @(posedge mem_clk) begin
      if (capture_load[m]) begin
        capture[m] <= macro_dout[m];
      end
    end
  end

  assign bist_a_dout = macro_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load <= '0;
    end else if (flush) begin
      capture_load <= '0;
    end else begin
      capture_load <= update_read | search_read;
    end
  end

  // half of each side two cycles back
  always_ff @(posedge clk) begin
    update_half <= {update_half[0], hu_half};
    search_half <= {search_half[0], hs_half};
  end

  assign hu_rd_data = update_half[1] ? capture[1] : capture[0];
  assign hs_rd_data = search_half[1] ? capture[1] : capture[0];

  assign mem_en = hu_rd_en | hu_wr_en | hs_rd_en | hs_clr_en | (|capture_load);
  assign busy = |capture_load;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ((hu_rd_en | hu_wr_en) & (hs_rd_en | hs_clr_en)) |-> (hu_half != hs_half));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (hu_rd_en & hu_wr_en) |-> (hu_rd_addr != hu_wr_addr));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (hs_rd_en & hs_clr_en) |-> (hs_rd_addr != hs_clr_addr));

endmodule
