module xse_rc_sums (
  input  logic             clk,
  input  logic             load_data,
  input  logic [31:0]      data,
  input  logic             load_parts,
  input  logic             load_sums,
  input  logic [1:0]       word,
  input  logic             load_costs,
  output logic [3:0][7:0]  groups,
  output logic [3:0][11:0] planes,
  output logic [3:0][14:0] band_cost
);

  // Lane j of word w of a band stands for count k = 4w + j. For a truncation
  // T = k - 1, groups[j] is the number of significant groups of the band and
  // planes[j] the number of magnitude planes that they code. Words come
  // highest first, so both are suffix sums carried from word to word. Widths
  // hold because a band has at most 240 groups.

  logic [31:0]      data_q;
  logic [3:0][7:0]  hist;
  logic [3:0][7:0]  part_groups;
  logic [3:0][9:0]  part_planes;
  logic             band_start;
  logic             band_end;
  logic [7:0]       carry_groups;
  logic [11:0]      carry_planes;

  // port register
  always_ff @(posedge clk) begin
    if (load_data)
      data_q <= data;
  end

  assign hist = data_q;

  // sums within the word
  always_ff @(posedge clk) begin
    if (load_parts) begin
      part_groups[3] <= hist[3];
      part_groups[2] <= hist[2] + hist[3];
      part_groups[1] <= hist[1] + hist[2] + hist[3];
      part_groups[0] <= hist[0] + hist[1] + hist[2] + hist[3];
      part_planes[3] <= 10'(hist[3]);
      part_planes[2] <= 10'(hist[2]) + {1'b0, hist[3], 1'b0};
      part_planes[1] <= 10'(hist[1]) + {1'b0, hist[2], 1'b0} + {1'b0, hist[3], 1'b0} + 10'(hist[3]);
      part_planes[0] <= 10'(hist[0]) + {1'b0, hist[1], 1'b0} + {1'b0, hist[2], 1'b0} + 10'(hist[2]) + {hist[3], 2'b0};
    end
  end

  // suffix sums over the band
  assign band_start = word == 2'd3;
  assign carry_groups = band_start ? '0 : groups[0];
  assign carry_planes = band_start ? '0 : planes[0];

  always_ff @(posedge clk) begin
    if (load_sums) begin
      band_end <= word == 2'd0;
      for (int j = 0; j < 4; j++) begin
        groups[j] <= carry_groups + part_groups[j];
        planes[j] <= carry_planes + 12'(part_planes[j]) + 12'((4 - j) * carry_groups);
      end
    end
  end

  // Band cost at truncation k - 1 is 5 planes + 4 groups + all groups of the
  // band. The last word adds the band's group count to every lane, and its
  // lane 0 carries that count alone for truncations that leave the word.
  always_ff @(posedge clk) begin
    if (load_costs) begin
      for (int j = 0; j < 4; j++) begin
        if (band_end && j == 0)
          band_cost[j] <= 15'(groups[0]);
        else if (band_end)
          band_cost[j] <= {planes[j], 2'b0} + 15'(planes[j]) + {5'b0, groups[j], 2'b0} + 15'(groups[0]);
        else
          band_cost[j] <= {planes[j], 2'b0} + 15'(planes[j]) + {5'b0, groups[j], 2'b0};
      end
    end
  end

endmodule
