module xse_rbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  input  logic             rbq_req,
  input  logic             rbq_half,
  input  logic [10:0]      rbq_addr,
  output logic             rbq_gnt,
  output logic [63:0]      rbq_rdata,
  output logic             rbq_rvalid,

  input  logic             rbc_req,
  input  logic             rbc_half,
  input  logic [10:0]      rbc_addr,
  output logic             rbc_gnt,
  output logic [63:0]      rbc_rdata,
  output logic             rbc_rvalid,

  input  logic             rbw_req,
  input  logic             rbw_half,
  input  logic [10:0]      rbw_addr,
  input  logic [63:0]      rbw_data,
  output logic             rbw_gnt,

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
  output logic [4:0][63:0] bist_dout
);

  function automatic logic [4:0] target(input logic half, input logic [10:0] addr);
    logic [4:0] onehot;
    onehot = '0;
    if (addr[10])
      onehot[4] = 1'b1;
    else if (addr[9])
      onehot[half ? 3 : 1] = 1'b1;
    else
      onehot[half ? 2 : 0] = 1'b1;
    return onehot;
  endfunction

  function automatic logic [8:0] macro_addr(input logic half, input logic [10:0] addr);
    if (addr[10])
      return {half, 1'b0, addr[6:0]};
    return addr[8:0];
  endfunction

  logic [4:0] coder_target;
  logic [4:0] quant_target;
  logic [4:0] write_target;

  assign coder_target = rbc_req ? target(rbc_half, rbc_addr) : '0;
  assign quant_target = rbq_req ? target(rbq_half, rbq_addr) : '0;
  assign write_target = rbw_req ? target(rbw_half, rbw_addr) : '0;

  // fixed priority per macro: coder, quantizer, reference input
  assign rbc_gnt = rbc_req & ~halt;
  assign rbq_gnt = rbq_req & ~halt & ~|(quant_target & coder_target);
  assign rbw_gnt = rbw_req & ~halt & ~|(write_target & (coder_target | quant_target));

  logic [4:0] coder_sel;
  logic [4:0] quant_sel;
  logic [4:0] write_sel;

  assign coder_sel = rbc_gnt ? coder_target : '0;
  assign quant_sel = rbq_gnt ? quant_target : '0;
  assign write_sel = rbw_gnt ? write_target : '0;

  logic [4:0]       macro_men;
  logic [4:0]       macro_wen;
  logic [4:0][8:0]  macro_addr_in;
  logic [4:0][63:0] macro_dout;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      macro_men[m] = coder_sel[m] | quant_sel[m] | write_sel[m];
      macro_wen[m] = write_sel[m];
      if (coder_sel[m])
        macro_addr_in[m] = macro_addr(rbc_half, rbc_addr);
      else if (quant_sel[m])
        macro_addr_in[m] = macro_addr(rbq_half, rbq_addr);
      else
        macro_addr_in[m] = macro_addr(rbw_half, rbw_addr);
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    xse_sram_sp512x64 u_sram (
      .clk       (mem_clk),
      .scan_mode (scan_mode),
      .men       (macro_men[m]),
      .wen       (macro_wen[m]),
      .ren       (macro_men[m] & ~macro_wen[m]),
      .addr      (macro_addr_in[m]),
      .din       (rbw_data),
      .dout      (macro_dout[m]),
      .bist_clk  (bist_clk),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  assign bist_dout = macro_dout;

  // read tracking
  logic [4:0] read_d1;
  logic       coder_d1;
  logic       coder_d2;
  logic [2:0] coder_macro_d1;
  logic [2:0] coder_macro_d2;
  logic       quant_d1;
  logic       quant_d2;
  logic [2:0] quant_macro_d1;
  logic [2:0] quant_macro_d2;

  function automatic logic [2:0] encode(input logic [4:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int m = 0; m < 5; m++)
      if (onehot[m])
        index = 3'(m);
    return index;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= '0;
      coder_d1 <= 1'b0;
      coder_d2 <= 1'b0;
      quant_d1 <= 1'b0;
      quant_d2 <= 1'b0;
      rbc_rvalid <= 1'b0;
      rbq_rvalid <= 1'b0;
      coder_macro_d1 <= '0;
      coder_macro_d2 <= '0;
      quant_macro_d1 <= '0;
      quant_macro_d2 <= '0;
    end else if (flush) begin
      read_d1 <= '0;
      coder_d1 <= 1'b0;
      coder_d2 <= 1'b0;
      quant_d1 <= 1'b0;
      quant_d2 <= 1'b0;
      rbc_rvalid <= 1'b0;
      rbq_rvalid <= 1'b0;
    end else begin
      read_d1 <= coder_sel | quant_sel;
      coder_d1 <= rbc_gnt;
      coder_d2 <= coder_d1;
      rbc_rvalid <= coder_d2;
      quant_d1 <= rbq_gnt;
      quant_d2 <= quant_d1;
      rbq_rvalid <= quant_d2;
      coder_macro_d1 <= encode(coder_target);
      coder_macro_d2 <= coder_macro_d1;
      quant_macro_d1 <= encode(quant_target);
      quant_macro_d2 <= quant_macro_d1;
    end
  end

  // capture at the macro pins
  logic [4:0][63:0] capture;

  always_ff @(posedge mem_clk) begin
    for (int m = 0; m < 5; m++)
      if (read_d1[m])
        capture[m] <= macro_dout[m];
  end

  // bank multiplexer
  always_ff @(posedge clk) begin
    if (coder_d2)
      rbc_rdata <= capture[coder_macro_d2];
    if (quant_d2)
      rbq_rdata <= capture[quant_macro_d2];
  end

  assign mem_en = |macro_men | |read_d1;
  assign busy = |read_d1 | coder_d1 | coder_d2 | quant_d1 | quant_d2;

  // one access a macro and cycle
  for (genvar m = 0; m < 5; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(coder_sel[m] && quant_sel[m]) && !(coder_sel[m] && write_sel[m]) && !(quant_sel[m] && write_sel[m]));
  end

  // only RB4 is shared
  logic [4:0] request_overlap;

  assign request_overlap = (coder_target & quant_target) | (coder_target & write_target) | (quant_target & write_target);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_overlap[3:0] == '0);

endmodule
