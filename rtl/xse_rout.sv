module xse_rout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        halt,
  input  logic        flush,
  output logic        busy,

  input  logic        rg_valid,
  output logic        rg_ready,
  input  logic [47:0] rg_data,
  input  logic        rg_user,
  input  logic        rg_last,
  output logic        rout_end,

  output logic [63:0] rout_tdata,
  output logic        rout_tvalid,
  input  logic        rout_tready,
  output logic        rout_tlast,
  output logic        rout_tuser
);

  // packing state
  logic [1:0]  slot;
  logic [47:0] pending;
  logic [1:0]  tail;
  logic        starting;
  logic        user;

  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        skid_valid;

  logic        open;
  logic        abort;

  logic take;

  assign rg_ready = !halt && !abort && !skid_valid && tail == 2'd0;
  assign take = rg_valid && rg_ready;

  // word formation
  logic        emit;
  logic [63:0] emit_data;
  logic        emit_last;
  logic        emit_user;

  always_comb begin
    emit = 1'b0;
    emit_data = '0;
    emit_last = 1'b0;
    if (take) begin
      emit = slot != 2'd0;
      emit_last = rg_last && slot == 2'd3;
      case (slot)
        2'd1: emit_data = {rg_data[15:0], pending[47:0]};
        2'd2: emit_data = {rg_data[31:0], pending[31:0]};
        2'd3: emit_data = {rg_data[47:0], pending[15:0]};
        default: emit_data = '0;
      endcase
    end else if (tail != 2'd0 && !halt && !abort && !skid_valid) begin
      emit = 1'b1;
      emit_last = tail == 2'd1;
      emit_data = {16'd0, pending};
    end
    emit_user = user && (take ? !starting : 1'b1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      tail <= '0;
      starting <= 1'b1;
      user <= 1'b0;
    end else if (flush) begin
      slot <= '0;
      tail <= '0;
      starting <= 1'b1;
      user <= 1'b0;
    end else if (take) begin
      slot <= rg_last ? 2'd0 : slot + 2'd1;
      tail <= rg_last ? 2'd3 - slot : 2'd0;
      starting <= rg_last;
      if (starting)
        user <= rg_user;
      else if (emit)
        user <= 1'b0;
    end else if (emit) begin
      tail <= tail - 2'd1;
      user <= 1'b0;
    end
  end

  // pending bits of the open word; a tail word after the first carries zeros
  always_ff @(posedge clk) begin
    if (take) begin
      case (slot)
        2'd0: pending <= rg_data;
        2'd1: pending <= {16'd0, rg_data[47:16]};
        2'd2: pending <= {32'd0, rg_data[47:32]};
        default: pending <= '0;
      endcase
    end else if (emit)
      pending <= '0;
  end

  // output register and skid
  logic out_take;
  logic out_free;
  logic terminate;

  assign out_take = rout_tvalid && rout_tready;
  assign out_free = !rout_tvalid || out_take;
  assign terminate = (halt || abort) && out_free && (out_take ? !rout_tlast : open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rout_tvalid <= 1'b0;
      rout_tlast <= 1'b0;
      rout_tuser <= 1'b0;
      skid_valid <= 1'b0;
      open <= 1'b0;
      abort <= 1'b0;
    end else begin
      if (out_take)
        open <= !rout_tlast;

      if (terminate) begin
        rout_tvalid <= 1'b1;
        rout_tlast <= 1'b1;
        rout_tuser <= 1'b0;
      end else if (halt || abort) begin
        if (out_take)
          rout_tvalid <= 1'b0;
      end else if (out_free) begin
        if (skid_valid) begin
          rout_tvalid <= 1'b1;
          rout_tlast <= skid_last;
          rout_tuser <= skid_user;
        end else begin
          rout_tvalid <= emit;
          rout_tlast <= emit_last;
          rout_tuser <= emit_user;
        end
      end

      if (flush)
        skid_valid <= 1'b0;
      else if (!halt && !abort)
        skid_valid <= out_free ? 1'b0 : (skid_valid || emit);

      // a flush can come before the offered beat has gone, so the terminator is still owed
      if (flush)
        abort <= out_take ? !rout_tlast : (open || (rout_tvalid && !rout_tlast));
      else if (terminate || (abort && !open && out_free))
        abort <= 1'b0;
    end
  end

  // the terminator carries zero data
  logic terminator;

  always_ff @(posedge clk) begin
    if (terminate)
      rout_tdata <= '0;
    else if (!halt && !abort && out_free)
      rout_tdata <= skid_valid ? skid_data : emit_data;
    if (emit && !out_free) begin
      skid_data <= emit_data;
      skid_last <= emit_last;
      skid_user <= emit_user;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      terminator <= 1'b0;
    else if (terminate)
      terminator <= 1'b1;
    else if (!halt && !abort && out_free)
      terminator <= 1'b0;
  end

  assign rout_end = out_take && rout_tlast && !terminator;
  assign busy = rout_tvalid || skid_valid || tail != 2'd0 || slot != 2'd0 || abort || (halt && open);

endmodule
