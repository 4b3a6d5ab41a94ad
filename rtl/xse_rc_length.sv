module xse_rc_length (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       setting,
  input  logic [2:0]       gain,
  input  logic [1:0]       word,
  input  logic             take,
  input  logic [3:0][7:0]  groups,
  input  logic [3:0][11:0] planes,
  input  logic             add,
  input  logic [4:0]       add_band,
  input  logic [1:0]       add_word,
  input  logic             store,
  input  logic [4:0]       store_band,
  input  logic [1:0]       store_word,
  output logic [3:0][12:0] count_bytes,
  output logic [3:0][14:0] data_bytes
);

  logic [5:0]  plane_sum;
  logic [4:0]  lowest;
  logic [3:0]  select;
  logic        band_end;
  logic [11:0] planes_taken;
  logic [7:0]  groups_taken;
  logic [7:0]  band_groups;
  logic        packet_start;
  logic        packet_end;
  logic [1:0]  packet;
  logic [15:0] count_bits;
  logic [15:0] data_quads;
  logic [15:0] count_round;
  logic [15:0] data_round;

  // lane of the chosen truncation
  assign plane_sum = 6'(setting) + 6'(gain) + 6'd1;
  assign lowest = (plane_sum > 6'd16) ? 5'd16 : plane_sum[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      band_end <= 1'b0;
    end else begin
      for (int j = 0; j < 4; j++)
        select[j] <= (lowest[4:2] == {1'b0, word}) && (lowest[1:0] == 2'(j));
      band_end <= word == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      planes_taken <= '0;
      groups_taken <= '0;
      for (int j = 0; j < 4; j++) begin
        if (select[j]) begin
          planes_taken <= planes[j];
          groups_taken <= groups[j];
        end
      end
      band_groups <= band_end ? groups[0] : '0;
    end
  end

  // Count bits are one per group plus one per coded plane. Data bits are
  // four per coded plane and four sign bits per significant group, so they
  // are summed in units of four.
  assign packet_start = (add_word == 2'd3) && ((add_band == 5'd0) || (add_band == 5'd6) || (add_band == 5'd8) || (add_band == 5'd14));

  always_ff @(posedge clk) begin
    if (add) begin
      if (packet_start) begin
        count_bits <= 16'(planes_taken) + 16'(band_groups);
        data_quads <= 16'(planes_taken) + 16'(groups_taken);
      end else begin
        count_bits <= count_bits + 16'(planes_taken) + 16'(band_groups);
        data_quads <= data_quads + 16'(planes_taken) + 16'(groups_taken);
      end
    end
  end

  // subpacket bytes
  assign packet_end = (store_word == 2'd0) && ((store_band == 5'd5) || (store_band == 5'd7) || (store_band == 5'd13) || (store_band == 5'd19));
  assign packet = (store_band < 5'd6) ? 2'd0 : (store_band < 5'd8) ? 2'd1 : (store_band < 5'd14) ? 2'd2 : 2'd3;
  assign count_round = count_bits + 16'd7;
  assign data_round = data_quads + 16'd1;

  always_ff @(posedge clk) begin
    if (store && packet_end) begin
      count_bytes[packet] <= count_round[15:3];
      data_bytes[packet] <= data_round[15:1];
    end
  end

endmodule
