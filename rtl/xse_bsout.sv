module xse_bsout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic        flush,
  output logic        busy,

  input  logic        chk_valid,
  output logic        chk_ready,
  input  logic [63:0] chk_data,
  input  logic [6:0]  chk_len,
  input  logic        chk_align,
  input  logic        chk_last,
  output logic        bs_end,

  output logic [63:0] bs_tdata,
  output logic [7:0]  bs_tkeep,
  output logic        bs_tvalid,
  input  logic        bs_tready,
  output logic        bs_tlast
);

  // stream bit j of the open words sits at acc[127-j]
  logic [127:0] acc;
  logic [7:0]   fill;
  logic         closing;

  logic [63:0]  skid_data;
  logic [7:0]   skid_keep;
  logic         skid_last;
  logic         skid_valid;

  logic         open;
  logic         abort;

  // word formation
  logic        emit;
  logic        emit_last;
  logic [63:0] emit_data;
  logic [7:0]  emit_keep;

  // a full word waits for the next chunk to have bits, so that a packet ending
  // on a word boundary still gets its tlast on that word
  assign emit = !halt && !abort && !skid_valid
              && (fill > 8'd64 || (closing && fill != 8'd0) || (fill == 8'd64 && chk_valid && chk_len != 7'd0));
  assign emit_last = closing && fill <= 8'd64;

  always_comb begin
    for (int k = 0; k < 8; k++)
      emit_data[8*k +: 8] = acc[127 - 8*k -: 8];
    emit_keep = 8'hFF;
    if (emit_last && fill[6] == 1'b0)
      emit_keep = 8'hFF >> (4'd8 - {1'b0, fill[5:3]});
  end

  assign chk_ready = !halt && !abort && !closing && (fill < 8'd64 || (fill < 8'd128 && !skid_valid));

  // chunk append
  logic         take;
  logic [127:0] acc_base;
  logic [7:0]   fill_base;
  logic [7:0]   fill_sum;
  logic [127:0] chunk_shifted;

  assign take = chk_valid && chk_ready;
  assign acc_base = emit ? {acc[63:0], 64'd0} : acc;
  assign fill_base = emit_last ? 8'd0 : (emit ? fill - 8'd64 : fill);
  assign fill_sum = fill_base + {1'b0, chk_len};
  assign chunk_shifted = {chk_data, 64'd0} >> fill_base[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      fill <= '0;
      closing <= 1'b0;
    end else if (flush) begin
      acc <= '0;
      fill <= '0;
      closing <= 1'b0;
    end else begin
      if (take) begin
        acc <= acc_base | chunk_shifted;
        fill <= chk_align ? ((fill_sum + 8'd7) & 8'hF8) : fill_sum;
        closing <= chk_last;
      end else if (emit) begin
        acc <= emit_last ? '0 : acc_base;
        fill <= fill_base;
        if (emit_last)
          closing <= 1'b0;
      end
    end
  end

  // output register and skid
  logic out_take;
  logic out_free;
  logic terminate;

  assign out_take = bs_tvalid && bs_tready;
  assign out_free = !bs_tvalid || out_take;
  assign terminate = (halt || abort) && out_free && (out_take ? !bs_tlast : open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bs_tvalid <= 1'b0;
      bs_tlast <= 1'b0;
      bs_tkeep <= '0;
      skid_valid <= 1'b0;
      open <= 1'b0;
      abort <= 1'b0;
    end else begin
      if (out_take)
        open <= !bs_tlast;

      if (terminate) begin
        bs_tvalid <= 1'b1;
        bs_tlast <= 1'b1;
        bs_tkeep <= '0;
      end else if (halt || abort) begin
        if (out_take)
          bs_tvalid <= 1'b0;
      end else if (out_free) begin
        if (skid_valid) begin
          bs_tvalid <= 1'b1;
          bs_tlast <= skid_last;
          bs_tkeep <= skid_keep;
        end else begin
          bs_tvalid <= emit;
          bs_tlast <= emit_last;
          bs_tkeep <= emit_keep;
        end
      end

      if (flush)
        skid_valid <= 1'b0;
      else if (!halt && !abort)
        skid_valid <= out_free ? 1'b0 : (skid_valid || emit);

      // a flush can come before the offered beat has gone, so the terminator is still owed
      if (flush)
        abort <= out_take ? !bs_tlast : (open || (bs_tvalid && !bs_tlast));
      else if (terminate || (abort && !open && out_free))
        abort <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (terminate)
      bs_tdata <= '0;
    else if (!halt && !abort && out_free)
      bs_tdata <= skid_valid ? skid_data : emit_data;
    if (emit && !out_free) begin
      skid_data <= emit_data;
      skid_keep <= emit_keep;
      skid_last <= emit_last;
    end
  end

  assign bs_end = out_take && bs_tlast && bs_tkeep != 8'd0;
  assign busy = bs_tvalid || skid_valid || fill != 8'd0 || closing || abort || (halt && open);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> chk_len <= 7'd64);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    take |-> ((chk_data << chk_len) == 64'd0 || chk_len == 7'd64));

endmodule
