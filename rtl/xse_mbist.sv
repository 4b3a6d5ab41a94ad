module xse_mbist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  done,
  output logic                  busy,
  output logic [15:0]           fail_map,

  output logic                  bist_clk_en,
  output logic                  bist_en,

  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic [63:0]           bist_din,
  input  logic [13:0][63:0]     bist_dout,

  output logic                  bist_a_men,
  output logic                  bist_a_wen,
  output logic                  bist_a_ren,
  output logic [7:0]            bist_a_addr,
  output logic [31:0]           bist_a_din,
  input  logic [1:0][31:0]      bist_a_dout,
  output logic                  bist_b_men,
  output logic                  bist_b_wen,
  output logic                  bist_b_ren,
  output logic [7:0]            bist_b_addr,
  output logic [31:0]           bist_b_din,
  input  logic [1:0][31:0]      bist_b_dout
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    GUARD_IN,
    MARCH,
    GUARD_OUT
  } state_t;

  state_t state;
  logic   guard_count;
  logic   march_start;

  logic       sp_read;
  logic       sp_write;
  logic       sp_one;
  logic [8:0] sp_addr;
  logic       sp_done;

  logic       hm_read;
  logic       hm_write;
  logic       hm_one;
  logic [7:0] hm_addr;
  logic       hm_pass;
  logic       hm_done;

  logic       check_sp;
  logic       check_sp_one;
  logic       check_hm;
  logic       check_hm_one;
  logic       check_hm_port_b;

  // entry and exit
  // Every select is low for the cycle before, the cycle of and the cycle
  // after each change of bist_en, because the macros take no access there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      guard_count <= 1'b0;
      bist_clk_en <= 1'b0;
      bist_en <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            bist_clk_en <= 1'b1;
            state <= ENTER;
          end
        end

        ENTER: begin
          bist_en <= 1'b1;
          guard_count <= 1'b0;
          state <= GUARD_IN;
        end

        GUARD_IN: begin
          guard_count <= 1'b1;
          if (guard_count)
            state <= MARCH;
        end

        MARCH: begin
          if (sp_done) begin
            bist_en <= 1'b0;
            guard_count <= 1'b0;
            state <= GUARD_OUT;
          end
        end

        GUARD_OUT: begin
          guard_count <= 1'b1;
          if (guard_count) begin
            bist_clk_en <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);
  assign march_start = (state == GUARD_IN) && guard_count;

  // sequencers, both 5120 cycles long
  xse_ctrl_march #(
    .ADDR_BITS(9),
    .PASSES(1)
  ) u_march_sp (
    .clk(clk),
    .rst_n(rst_n),
    .start(march_start),
    .op_read(sp_read),
    .op_write(sp_write),
    .op_one(sp_one),
    .op_addr(sp_addr),
    .pass(),
    .done(sp_done)
  );

  // pass 0 writes on B and reads on A, pass 1 the reverse
  xse_ctrl_march #(
    .ADDR_BITS(8),
    .PASSES(2)
  ) u_march_hm (
    .clk(clk),
    .rst_n(rst_n),
    .start(march_start),
    .op_read(hm_read),
    .op_write(hm_write),
    .op_one(hm_one),
    .op_addr(hm_addr),
    .pass(hm_pass),
    .done(hm_done)
  );

  // single-port bundle
  assign bist_men = sp_read | sp_write;
  assign bist_wen = sp_write;
  assign bist_ren = sp_read;
  assign bist_addr = sp_addr;
  assign bist_din = {64{sp_one}};

  // dual-port bundles
  assign bist_a_men = (hm_read & ~hm_pass) | (hm_write & hm_pass);
  assign bist_a_wen = hm_write & hm_pass;
  assign bist_a_ren = hm_read & ~hm_pass;
  assign bist_a_addr = hm_addr;
  assign bist_a_din = {32{hm_one}};
  assign bist_b_men = (hm_read & hm_pass) | (hm_write & ~hm_pass);
  assign bist_b_wen = hm_write & ~hm_pass;
  assign bist_b_ren = hm_read & hm_pass;
  assign bist_b_addr = hm_addr;
  assign bist_b_din = {32{hm_one}};

  // compare three cycles after each read
  // The backgrounds are solid, so each word reduces to an AND and an OR. Each
  // quarter of a word is reduced and registered on its own first, because a
  // macro's output pins span its whole width and its clock-to-data leaves too
  // little of the cycle to gather all 64 bits.
  logic [15:0][3:0] quarter_all;
  logic [15:0][3:0] quarter_any;
  logic [15:0]      all_one;
  logic [15:0]      any_one;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 14; m++) begin
      for (int q = 0; q < 4; q++) begin
        quarter_all[m][q] <= &bist_dout[m][16 * q +: 16];
        quarter_any[m][q] <= |bist_dout[m][16 * q +: 16];
      end
    end
    for (int h = 0; h < 2; h++) begin
      for (int q = 0; q < 4; q++) begin
        quarter_all[14 + h][q] <= check_hm_port_b ? &bist_b_dout[h][8 * q +: 8] : &bist_a_dout[h][8 * q +: 8];
        quarter_any[14 + h][q] <= check_hm_port_b ? |bist_b_dout[h][8 * q +: 8] : |bist_a_dout[h][8 * q +: 8];
      end
    end
    for (int m = 0; m < 16; m++) begin
      all_one[m] <= &quarter_all[m];
      any_one[m] <= |quarter_any[m];
    end
  end

  logic check_sp_mid;
  logic check_sp_one_mid;
  logic check_hm_mid;
  logic check_hm_one_mid;
  logic check_sp_late;
  logic check_sp_one_late;
  logic check_hm_late;
  logic check_hm_one_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sp <= 1'b0;
      check_sp_one <= 1'b0;
      check_hm <= 1'b0;
      check_hm_one <= 1'b0;
      check_hm_port_b <= 1'b0;
      check_sp_mid <= 1'b0;
      check_sp_one_mid <= 1'b0;
      check_hm_mid <= 1'b0;
      check_hm_one_mid <= 1'b0;
      check_sp_late <= 1'b0;
      check_sp_one_late <= 1'b0;
      check_hm_late <= 1'b0;
      check_hm_one_late <= 1'b0;
    end else begin
      check_sp <= sp_read;
      check_sp_one <= sp_one;
      check_hm <= hm_read;
      check_hm_one <= hm_one;
      check_hm_port_b <= hm_pass;
      check_sp_mid <= check_sp;
      check_sp_one_mid <= check_sp_one;
      check_hm_mid <= check_hm;
      check_hm_one_mid <= check_hm_one;
      check_sp_late <= check_sp_mid;
      check_sp_one_late <= check_sp_one_mid;
      check_hm_late <= check_hm_mid;
      check_hm_one_late <= check_hm_one_mid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= '0;
    end else if (start && state == IDLE) begin
      fail_map <= '0;
    end else begin
      for (int m = 0; m < 14; m++) begin
        if (check_sp_late && (check_sp_one_late ? !all_one[m] : any_one[m]))
          fail_map[m] <= 1'b1;
      end
      for (int h = 14; h < 16; h++) begin
        if (check_hm_late && (check_hm_one_late ? !all_one[h] : any_one[h]))
          fail_map[h] <= 1'b1;
      end
    end
  end

  // both sequencers end together
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sp_done == hm_done);

endmodule
