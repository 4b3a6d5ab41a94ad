module xse_cbuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             halt,
  input  logic             flush,
  output logic             busy,

  input  logic             cw_en,
  input  logic             cw_half,
  input  logic [10:0]      cw_addr,
  input  logic [63:0]      cw_data,

  input  logic             cr_en,
  input  logic             cr_half,
  input  logic [10:0]      cr_addr,
  output logic [63:0]      cr_data,
  output logic             cr_valid,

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
  output logic [5:0][63:0] bist_dout
);

  logic [5:0]        write_select;
  logic [5:0]        write_target;
  logic [5:0]        read_select;
  logic [5:0]        capture_load;
  logic [5:0][63:0]  macro_dout;
  logic [5:0][63:0]  capture;
  logic [2:0]        capture_macro;
  logic [2:0]        output_macro;
  logic              output_load;

  // macro decode, half 0 is CB0-2 and half 1 is CB3-5
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      write_target[m] = cw_en & (cw_half == (m >= 3)) & (cw_addr[10:9] == 2'(m % 3));
      write_select[m] = write_target[m] & ~halt;
      read_select[m] = cr_en & ~halt & (cr_half == (m >= 3)) & (cr_addr[10:9] == 2'(m % 3));
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_macro
    xse_sram_sp512x64 u_sram (
      .clk       (mem_clk),
      .scan_mode (scan_mode),
      .men       (write_select[m] | read_select[m]),
      .wen       (write_select[m]),
      .ren       (read_select[m]),
      .addr      (write_target[m] ? cw_addr[8:0] : cr_addr[8:0]),
      .din       (cw_data),
      .dout      (macro_dout[m]),
      .bist_clk  (bist_clk),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );

    // capture at the macro pins, one cycle after the access
    always_ff @(posedge mem_clk) begin
      if (capture_load[m]) begin
        capture[m] <= macro_dout[m];
      end
    end
  end

  assign bist_dout = macro_dout;

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load <= '0;
      output_load <= 1'b0;
      cr_valid <= 1'b0;
    end else if (flush) begin
      capture_load <= '0;
      output_load <= 1'b0;
      cr_valid <= 1'b0;
    end else begin
      capture_load <= read_select;
      output_load <= |capture_load;
      cr_valid <= output_load;
    end
  end

  always_ff @(posedge clk) begin
    capture_macro <= {cr_half, cr_addr[10:9]};
    output_macro <= capture_macro;
  end

  // bank multiplexer
  always_ff @(posedge clk) begin
    if (output_load) begin
      case (output_macro)
        3'b000:  cr_data <= capture[0];
        3'b001:  cr_data <= capture[1];
        3'b010:  cr_data <= capture[2];
        3'b100:  cr_data <= capture[3];
        3'b101:  cr_data <= capture[4];
        default: cr_data <= capture[5];
      endcase
    end
  end

  assign mem_en = cw_en | cr_en | (|capture_load);
  assign busy = (|capture_load) | output_load;

  // the coder and the quantizer always work on opposite halves
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (cw_en & cr_en) |-> (cw_half != cr_half));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cw_en |-> (cw_addr[10:9] != 2'b11));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cr_en |-> (cr_addr[10:9] != 2'b11));

endmodule
