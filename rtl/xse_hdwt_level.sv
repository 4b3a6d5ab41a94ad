module xse_hdwt_level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,

  input  logic        in_valid,
  input  logic [11:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_tag,

  output logic        d_write,
  output logic        d_write_next,
  output logic [11:0] d_data,
  output logic        d_first,
  output logic        d_tag,

  output logic        s_valid,
  output logic        s_write,
  output logic        s_write_next,
  output logic        s_write_tag,
  output logic [11:0] s_data,
  output logic        s_first,
  output logic        s_last,
  output logic        s_tag,

  output logic        busy
);

  logic        odd;
  logic        head;
  logic        take;
  logic        fire;

  logic [11:0] x_even;
  logic [11:0] x_odd;
  logic [11:0] pair_half;
  logic        valid1;
  logic        first1;
  logic        last1;
  logic        tag1;

  logic [11:0] d;
  logic [13:0] u;
  logic        valid2;
  logic        first2;
  logic        last2;
  logic        tag2;

  logic [11:0] s;
  logic        valid3;
  logic        first3;
  logic        last3;
  logic        tag3;

  logic [12:0] right;
  logic [12:0] pair_sum;
  logic        u_late;
  logic        u_first;
  logic [13:0] d_prev;
  logic [13:0] d_term;
  logic [13:0] s_full;

  // a pair closes on every even sample but the first, and on the last sample
  assign take = step & in_valid;
  assign fire = take & ~in_first & (~odd | in_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
      head <= 1'b0;
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      tag1 <= 1'b0;
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      tag2 <= 1'b0;
      valid3 <= 1'b0;
      first3 <= 1'b0;
      last3 <= 1'b0;
      tag3 <= 1'b0;
    end else if (clear) begin
      odd <= 1'b0;
      head <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (step) begin
      if (in_valid) begin
        odd <= in_first | ~odd;
      end
      if (take & in_first) begin
        head <= 1'b1;
      end else if (fire) begin
        head <= 1'b0;
      end

      valid1 <= fire;
      valid2 <= valid1;
      valid3 <= valid2;

      if (fire) begin
        first1 <= head;
        last1 <= in_last;
        tag1 <= in_tag;
      end
      if (valid1) begin
        first2 <= first1;
        last2 <= last1;
        tag2 <= tag1;
      end
      if (valid2) begin
        first3 <= first2;
        last3 <= last2;
        tag3 <= tag2;
      end
    end
  end

  // samples and pair sum
  // Every value is kept to 12 bits. A sum carries the extra bits that its
  // shift drops, so the floor divisions stay exact for any value in range.
  assign right = odd ? {x_even[11], x_even} : {in_data[11], in_data};
  assign pair_sum = {x_even[11], x_even} + right;

  always_ff @(posedge clk) begin
    if (take & (in_first | ~odd)) begin
      x_even <= in_data;
    end
    if (take & odd) begin
      x_odd <= in_data;
    end
    if (fire) begin
      pair_half <= pair_sum[12:1];
    end
  end

  // predict step, and the update sum without the new d
  // u = 4 x[2n] + 2 + d[n-1] is formed while x_even still holds x[2n]. That
  // is at the fire for an even sample, and a step later for the last sample,
  // because d[n-1] of the pair before it is written in the same step.
  assign u_late = valid1 & last1;
  assign u_first = u_late ? first1 : head;
  assign d_prev = u_first ? 14'd0 : {{2{d[11]}}, d};

  always_ff @(posedge clk) begin
    if (step & valid1) begin
      d <= x_odd - pair_half;
    end
    if ((fire & ~odd) | (step & u_late)) begin
      u <= {x_even, 2'b10} + d_prev;
    end
  end

  // update step, with d[-1] = d[0] on the first pair
  assign d_term = first2 ? {d[11], d, 1'b0} : {{2{d[11]}}, d};
  assign s_full = u + d_term;

  always_ff @(posedge clk) begin
    if (step & valid2) begin
      s <= s_full[13:2];
    end
  end

  // d and s are held until the next write, which the lane delays while
  // the output still needs them
  assign d_write = step & valid1;
  assign d_write_next = step ? fire : valid1;
  assign d_data = d;
  assign d_first = first2;
  assign d_tag = tag2;

  assign s_valid = valid3;
  assign s_write = step & valid2;
  assign s_write_next = step ? valid1 : valid2;
  assign s_write_tag = tag2;
  assign s_data = s;
  assign s_first = first3;
  assign s_last = last3;
  assign s_tag = tag3;

  assign busy = valid1 | valid2 | valid3;

endmodule
