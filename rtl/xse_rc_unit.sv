module xse_rc_unit #(
  parameter int NUM_SETTINGS = 8,
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pass,
  input  logic [2:0]       gain,
  input  logic [1:0]       word,
  input  logic             add,
  input  logic             first,
  input  logic [3:0][14:0] band_cost,
  input  logic [20:0]      offset,
  output logic [20:0]      excess
);

  localparam logic [4:0] SETTING0 = 5'(INDEX);
  localparam logic [4:0] SETTING1 = 5'(NUM_SETTINGS + INDEX);

  logic [4:0]  setting;
  logic [5:0]  plane_sum;
  logic [4:0]  lowest;
  logic [3:0]  select_next;
  logic [3:0]  select;
  logic        add_q;
  logic        first_q;
  logic [14:0] addend;

  // lowest significant count of the band, 16 when none is
  assign setting = pass ? SETTING1 : SETTING0;
  assign plane_sum = 6'(setting) + 6'(gain) + 6'd1;
  assign lowest = (plane_sum > 6'd16) ? 5'd16 : plane_sum[4:0];

  // lane of the band cost to take from this word
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (word == 2'd0) begin
        if (j == 0)
          select_next[j] = lowest >= 5'd4;
        else
          select_next[j] = lowest == 5'(j);
      end else begin
        select_next[j] = (lowest[4:2] == {1'b0, word}) && (lowest[1:0] == 2'(j));
      end
    end
  end

  // Controls are registered in every unit to keep their fan-out local.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      add_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      select <= select_next;
      add_q <= add;
      first_q <= first;
    end
  end

  always_comb begin
    addend = '0;
    for (int j = 0; j < 4; j++)
      addend = addend | (band_cost[j] & {15{select[j]}});
  end

  // The sum starts from the offset, so it turns negative exactly when the
  // cost fits the budget and no comparator is needed.
  always_ff @(posedge clk) begin
    if (add_q) begin
      if (first_q)
        excess <= offset + 21'(addend);
      else
        excess <= excess + 21'(addend);
    end
  end

endmodule
