module xse_hdwt_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,

  input  logic        in_valid,
  input  logic [11:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_chroma,

  input  logic        out_ready,
  output logic        out_valid,
  output logic [11:0] out_data,
  output logic [4:0]  out_band,
  output logic [9:0]  out_pos,

  output logic        block,
  output logic        idle
);

  localparam int LEVELS = 5;
  localparam int LOW = LEVELS;
  localparam int SINGLE = LEVELS + 1;
  localparam int SOURCES = (LANE == 1) ? LEVELS + 2 : LEVELS + 1;

  logic [LEVELS-1:0]       chain_valid;
  logic [LEVELS-1:0][11:0] chain_data;
  logic [LEVELS-1:0]       chain_first;
  logic [LEVELS-1:0]       chain_last;
  logic [LEVELS-1:0]       chain_tag;

  logic [LEVELS-1:0]       d_write;
  logic [LEVELS-1:0]       d_write_next;
  logic [LEVELS-1:0][11:0] d_data;
  logic [LEVELS-1:0]       d_first;
  logic [LEVELS-1:0]       d_tag;

  logic [LEVELS-1:0]       s_valid;
  logic [LEVELS-1:0]       s_write;
  logic [LEVELS-1:0]       s_write_next;
  logic [LEVELS-1:0]       s_write_tag;
  logic [LEVELS-1:0][11:0] s_data;
  logic [LEVELS-1:0]       s_first;
  logic [LEVELS-1:0]       s_last;
  logic [LEVELS-1:0]       s_tag;
  logic [LEVELS-1:0]       level_busy;

  logic [SOURCES-1:0]       write;
  logic [SOURCES-1:0]       write_next;
  logic [SOURCES-1:0][11:0] data;
  logic [SOURCES-1:0]       first;
  logic [SOURCES-1:0]       chroma;
  logic [SOURCES-1:0]       pending;
  logic [SOURCES-1:0]       pending_next;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0]       pop;
  logic [SOURCES-1:0][9:0]  pos;
  logic [SOURCES-1:0][4:0]  band;

  logic                     single;
  logic                     load;

  // level chain
  // Lane 1 gives H_k a single level, so its first low pass goes to the
  // output there instead of feeding level 2.
  assign single = (LANE == 1) & ~s_tag[0];

  assign chain_valid[0] = in_valid;
  assign chain_data[0] = in_data;
  assign chain_first[0] = in_first;
  assign chain_last[0] = in_last;
  assign chain_tag[0] = in_chroma;

  for (genvar k = 1; k < LEVELS; k++) begin : g_link
    assign chain_valid[k] = s_valid[k-1] & ~((k == 1) & single);
    assign chain_data[k] = s_data[k-1];
    assign chain_first[k] = s_first[k-1];
    assign chain_last[k] = s_last[k-1];
    assign chain_tag[k] = s_tag[k-1];
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    xse_hdwt_level u_level (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .step         (step),
      .in_valid     (chain_valid[k]),
      .in_data      (chain_data[k]),
      .in_first     (chain_first[k]),
      .in_last      (chain_last[k]),
      .in_tag       (chain_tag[k]),
      .d_write      (d_write[k]),
      .d_write_next (d_write_next[k]),
      .d_data       (d_data[k]),
      .d_first      (d_first[k]),
      .d_tag        (d_tag[k]),
      .s_valid      (s_valid[k]),
      .s_write      (s_write[k]),
      .s_write_next (s_write_next[k]),
      .s_write_tag  (s_write_tag[k]),
      .s_data       (s_data[k]),
      .s_first      (s_first[k]),
      .s_last       (s_last[k]),
      .s_tag        (s_tag[k]),
      .busy         (level_busy[k])
    );
  end

  // output sources, the high pass of each level and the last low pass
  for (genvar k = 0; k < LEVELS; k++) begin : g_high
    assign write[k] = d_write[k];
    assign write_next[k] = d_write_next[k];
    assign data[k] = d_data[k];
    assign first[k] = d_first[k];
    assign chroma[k] = d_tag[k];
  end

  assign write[LOW] = s_write[LEVELS-1];
  assign write_next[LOW] = s_write_next[LEVELS-1];
  assign data[LOW] = s_data[LEVELS-1];
  assign first[LOW] = s_first[LEVELS-1];
  assign chroma[LOW] = s_tag[LEVELS-1];

  if (LANE == 1) begin : g_single
    assign write[SINGLE] = s_write[0] & ~s_write_tag[0];
    assign write_next[SINGLE] = s_write_next[0];
    assign data[SINGLE] = s_data[0];
    assign first[SINGLE] = s_first[0];
    assign chroma[SINGLE] = 1'b0;
  end

  assign pending_next = write | (pending & ~pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  for (genvar j = 0; j < SOURCES; j++) begin : g_source
    localparam int COUNT_BITS = (j == SINGLE) ? 10 : (j == LOW) ? 6 : 10 - j;

    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] base;

    // index within the band
    assign base = first[j] ? '0 : count;
    assign pos[j] = 10'(base);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else if (pop[j]) begin
        count <= base + 1'b1;
      end
    end

    if (j == SINGLE) begin : g_band_single
      assign band[j] = 5'd6;
    end else if (j == LOW) begin : g_band_low
      assign band[j] = chroma[j] ? ((LANE == 1) ? 5'd14 : 5'd8) : 5'd0;
    end else begin : g_band_high
      assign band[j] = chroma[j] ? ((LANE == 1) ? 5'(19 - j) : 5'(13 - j))
                                 : ((LANE == 1) ? 5'd7 : 5'(5 - j));
    end
  end

  // output register, level 1 first
  assign load = ~out_valid | out_ready;

  always_comb begin
    grant = '0;
    for (int j = SOURCES - 1; j >= 0; j--) begin
      if (pending[j]) begin
        grant = '0;
        grant[j] = 1'b1;
      end
    end
  end

  assign pop = load ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= |pending;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= '0;
      out_band <= '0;
      out_pos <= '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (grant[j]) begin
          out_data <= data[j];
          out_band <= band[j];
          out_pos <= pos[j];
        end
      end
    end
  end

  // flow control
  // A source register that is still pending when its level writes it next
  // would lose a coefficient, so both lanes stop one cycle ahead.
  assign block = |(write_next & pending_next);
  assign idle = ~out_valid & ~|pending & ~|level_busy;

  a_no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (write & pending & ~pop) == '0);

endmodule
