module xse_lbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  output logic [2:0]       phase,

  input  logic             wr_en,
  input  logic [1:0]       wr_macro,
  input  logic [8:0]       wr_addr,
  input  logic [63:0]      wr_data,

  input  logic [2:0]       rd_en,
  input  logic [2:0][8:0]  rd_addr,

  input  logic             hp_wr_en,
  input  logic [1:0]       hp_wr_macro,
  input  logic [8:0]       hp_wr_addr,
  input  logic [62:0]      hp_wr_data,

  output logic [2:0][63:0] rd_data,

  input  logic             mem_clk,
  output logic             mem_en,
  input  logic             scan_mode,
  input  logic             bist_clk,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  output logic [2:0][63:0] bist_dout
);

  logic [2:0]       men_q;
  logic [2:0]       wen_q;
  logic [2:0][8:0]  addr_q;
  logic [63:0]      din_q;
  logic [2:0]       capture_q;
  logic [2:0][63:0] dout;

  // slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else
      phase <= phase + 3'd1;
  end

  // access registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      capture_q <= '0;
    end else if (flush) begin
      men_q <= '0;
      wen_q <= '0;
      capture_q <= '0;
    end else begin
      for (int m = 0; m < 3; m++) begin
        men_q[m] <= ~halt & (rd_en[m] | (wr_en & wr_macro == 2'(m)) | (hp_wr_en & hp_wr_macro == 2'(m)));
        wen_q[m] <= (wr_en & wr_macro == 2'(m)) | (hp_wr_en & hp_wr_macro == 2'(m));
      end
      capture_q <= men_q & ~wen_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (rd_en[m])
        addr_q[m] <= rd_addr[m];
      else if (wr_en & wr_macro == 2'(m))
        addr_q[m] <= wr_addr;
      else if (hp_wr_en & hp_wr_macro == 2'(m))
        addr_q[m] <= hp_wr_addr;
    end
    if (wr_en)
      din_q <= wr_data;
    else if (hp_wr_en)
      din_q <= {1'b0, hp_wr_data};
  end

  // macros and capture registers
  for (genvar m = 0; m < 3; m++) begin : g_macro
    xse_sram_sp512x64 u_sram (
      .clk(mem_clk),
      .scan_mode(scan_mode),
      .men(men_q[m]),
      .wen(wen_q[m]),
      .ren(men_q[m] & ~wen_q[m]),
      .addr(addr_q[m]),
      .din(din_q),
      .dout(dout[m]),
      .bist_clk(bist_clk),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din)
    );

    always_ff @(posedge mem_clk) begin
      if (capture_q[m])
        rd_data[m] <= dout[m];
    end
  end

  assign bist_dout = dout;
  assign mem_en = |men_q | |capture_q;
  assign busy = mem_en;

  // one client a macro in every cycle
  for (genvar m = 0; m < 3; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot0({rd_en[m], wr_en & wr_macro == 2'(m), hp_wr_en & hp_wr_macro == 2'(m)}));
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(wr_en & hp_wr_en));

endmodule
