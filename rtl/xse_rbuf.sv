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

  input  logic             cs_valid,
  input  logic             cs_read,
  input  logic             cs_first,
  input  logic             cs_last,
  input  logic [8:0]       cs_data,
  output logic [2:0]       cs_freed,
  output logic             rv_valid,
  output logic [8:0]       rv_data,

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

  // High-pass copy. Values come one a beat and are packed seven to a word, with a word
  // buffer behind the packer; the transform holds 14 credits for the two.
  function automatic logic [8:0] copy_addr(input logic [8:0] word);
    return word < 9'd197 ? word + 9'd59 : word + 9'd118;
  endfunction

  logic [62:0] pack;
  logic [2:0]  pack_count;
  logic        pack_full;
  logic [8:0]  pack_word;
  logic [62:0] store;
  logic [2:0]  store_count;
  logic        store_valid;
  logic [8:0]  store_word;
  logic        copy_in;
  logic        pack_move;
  logic [2:0]  pack_lane;
  logic        copy_gnt;
  logic        copy_read;
  logic        copy_write;

  // read-back: requests counted, words read into a two-word shifter, one value a beat out
  logic [1:0]  ask_count;
  logic [8:0]  read_word;
  logic [1:0][62:0] shift;
  logic [1:0]  shift_count;
  logic        shift_head;
  logic [2:0]  shift_lane;
  logic        copy_d1;
  logic        copy_d2;
  logic        read_want;
  logic        shift_pop;

  assign copy_in = cs_valid & ~cs_read;
  assign pack_move = pack_full & ~store_valid;
  assign pack_lane = cs_first ? 3'd0 : pack_move ? 3'd0 : pack_count;
  assign read_want = ask_count != '0 & {1'b0, shift_count} + {2'b0, copy_d1} + {2'b0, copy_d2} < 3'd2;
  assign copy_write = store_valid;
  assign copy_read = ~store_valid & read_want;
  assign shift_pop = shift_count != '0 & shift_lane == 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_count <= '0;
      pack_full <= 1'b0;
      pack_word <= '0;
      store_valid <= 1'b0;
      cs_freed <= '0;
      ask_count <= '0;
      read_word <= '0;
      shift_count <= '0;
      shift_head <= 1'b0;
      shift_lane <= '0;
      rv_valid <= 1'b0;
    end else if (flush) begin
      pack_count <= '0;
      pack_full <= 1'b0;
      store_valid <= 1'b0;
      cs_freed <= '0;
      ask_count <= '0;
      shift_count <= '0;
      shift_head <= 1'b0;
      shift_lane <= '0;
      rv_valid <= 1'b0;
    end else begin
      cs_freed <= copy_gnt & copy_write ? store_count : 3'd0;
      if (copy_gnt & copy_write)
        store_valid <= 1'b0;
      if (pack_move) begin
        store_valid <= 1'b1;
        pack_full <= 1'b0;
        pack_count <= '0;
        pack_word <= pack_word + 9'd1;
      end
      if (copy_in) begin
        pack_count <= pack_lane + 3'd1;
        pack_full <= pack_lane == 3'd6 | cs_last;
        if (cs_first)
          pack_word <= '0;
      end

      ask_count <= ask_count + 2'(cs_valid & cs_read) - 2'(copy_gnt & copy_read);
      if (cs_valid & cs_read & cs_first)
        read_word <= '0;
      else if (copy_gnt & copy_read)
        read_word <= read_word + 9'd1;

      shift_count <= shift_count + 2'(copy_d2) - 2'(shift_pop);
      if (shift_count != '0)
        shift_lane <= shift_lane == 3'd6 ? 3'd0 : shift_lane + 3'd1;
      if (shift_pop)
        shift_head <= ~shift_head;
      rv_valid <= shift_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    // one write per lane, to keep variable part-select offsets out of netlists
    if (copy_in)
      for (int lane = 0; lane < 7; lane++)
        if (pack_lane == 3'(lane))
          pack[9 * lane +: 9] <= cs_data;
    if (pack_move) begin
      store <= pack;
      store_count <= pack_count;
      store_word <= pack_word;
    end
    if (shift_count != '0)
      for (int lane = 0; lane < 7; lane++)
        if (shift_lane == 3'(lane))
          rv_data <= shift[shift_head][9 * lane +: 9];
  end

  // Fixed priority per macro: coder, quantizer, high-pass copy, reference input. The copy
  // goes before the reference input, whose refill has slack, because a refused copy stalls
  // the vertical transform.
  logic [4:0] copy_target;

  assign copy_target = {copy_write | read_want, 4'b0};
  assign rbc_gnt = rbc_req & ~halt;
  assign rbq_gnt = rbq_req & ~halt & ~|(quant_target & coder_target);
  assign copy_gnt = (copy_write | copy_read) & ~halt & ~coder_target[4] & ~quant_target[4];
  assign rbw_gnt = rbw_req & ~halt & ~|(write_target & (coder_target | quant_target | copy_target));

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

  logic [4:0][63:0] macro_din;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      macro_men[m] = coder_sel[m] | quant_sel[m] | write_sel[m];
      macro_wen[m] = write_sel[m];
      macro_din[m] = rbw_data;
      if (coder_sel[m])
        macro_addr_in[m] = macro_addr(rbc_half, rbc_addr);
      else if (quant_sel[m])
        macro_addr_in[m] = macro_addr(rbq_half, rbq_addr);
      else
        macro_addr_in[m] = macro_addr(rbw_half, rbw_addr);
    end
    if (copy_gnt) begin
      macro_men[4] = 1'b1;
      macro_wen[4] = copy_write;
      macro_addr_in[4] = copy_addr(copy_write ? store_word : read_word);
      macro_din[4] = {1'b0, store};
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
      .din       (macro_din[m]),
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
      copy_d1 <= 1'b0;
      copy_d2 <= 1'b0;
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
      copy_d1 <= 1'b0;
      copy_d2 <= 1'b0;
      rbc_rvalid <= 1'b0;
      rbq_rvalid <= 1'b0;
    end else begin
      read_d1 <= coder_sel | quant_sel | {copy_gnt & copy_read, 4'b0};
      copy_d1 <= copy_gnt & copy_read;
      copy_d2 <= copy_d1;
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
  function automatic logic [63:0] pick(input logic [4:0][63:0] words, input logic [2:0] index);
    case (index)
      3'd0: return words[0];
      3'd1: return words[1];
      3'd2: return words[2];
      3'd3: return words[3];
      default: return words[4];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (coder_d2)
      rbc_rdata <= pick(capture, coder_macro_d2);
    if (quant_d2)
      rbq_rdata <= pick(capture, quant_macro_d2);
    if (copy_d2)
      shift[shift_head ^ shift_count[0]] <= capture[4][62:0];
  end

  // The gate opens for every request, granted or not, to keep the bank decode and grants off
  // the enable. A macro that is not selected still sees men low.
  assign mem_en = rbc_req | rbq_req | rbw_req | copy_write | read_want | |read_d1;
  assign busy = |read_d1 | coder_d1 | coder_d2 | quant_d1 | quant_d2 | copy_d1 | copy_d2
              | pack_full | store_valid | cs_freed != '0 | ask_count != '0 | shift_count != '0 | rv_valid;

  // one access a macro and cycle
  for (genvar m = 0; m < 5; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(coder_sel[m] && quant_sel[m]) && !(coder_sel[m] && write_sel[m]) && !(quant_sel[m] && write_sel[m]));
  end

  // only RB4 is shared
  logic [4:0] request_overlap;

  assign request_overlap = (coder_target & quant_target) | (coder_target & write_target) | (quant_target & write_target);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_overlap[3:0] == '0);

  // the gate is open for every selected macro and capture
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (|macro_men || |read_d1) |-> mem_en);

  // macro numbers stay below five
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) coder_macro_d2 <= 3'd4 && quant_macro_d2 <= 3'd4);

endmodule
