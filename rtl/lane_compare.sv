// Threshold decisions and x_power word of one lane.
// Each bin compares left 2^left_exp against right 2^right_exp exactly: the side with the larger
// exponent is shifted by the difference, capped where the other side can no longer catch up.
// The x_power word takes the exponent of K X from the product's length and truncates the mantissa.
module lane_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        valid,
  input  logic [3:0]  index,
  input  logic [22:0] left,
  input  logic [7:0]  left_exp,
  input  logic [33:0] right,
  input  logic [7:0]  right_exp,
  input  logic        power_valid,
  input  logic [22:0] power_product,
  input  logic [5:0]  power_shift,
  output logic [11:0] hit,
  output logic [14:0] x_power
);

  // stage 1: both sides on a common scale
  logic signed [8:0] difference;
  logic left_larger;
  logic [5:0] amount;
  logic [59:0] scaled;
  logic [33:0] other;
  logic [3:0] bin;
  logic valid_q;
  logic [3:0] bin_q;
  logic greater_q;

  assign difference = $signed({1'b0, left_exp}) - $signed({1'b0, right_exp});
  // one shifter: the side with the larger exponent is shifted and compared with the other
  assign left_larger = !difference[8];
  assign amount = left_larger ? ((difference > 9'sd36) ? 6'd36 : 6'(difference))
                              : ((difference < -9'sd25) ? 6'd25 : 6'(-difference));
  assign scaled = (left_larger ? 60'(left) : 60'(right)) << amount;
  assign other = left_larger ? right : 34'(left);
  assign bin = index[0] ? (index >> 1) + 4'd6 : index >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_q <= bin;
    greater_q <= left_larger ? (scaled > 60'(other)) : (60'(other) > scaled);
  end

  // stage 2: decision into its bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= '0;
    end else if (start) begin
      hit <= '0;
    end else if (valid_q) begin
      hit[bin_q] <= greater_q;
    end
  end

  // x_power = {exponent, mantissa} of K X, value (1 + man/1024) 2^(exp - 10)
  logic [4:0] product_length;
  logic [6:0] total_length;
  logic signed [7:0] exponent;
  logic [22:0] normalized;
  logic [14:0] power_word;

  always_comb begin
    product_length = '0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (power_product[bit_index]) begin
        product_length = 5'(bit_index + 1);
      end
    end
  end

  assign total_length = 7'(product_length) + 7'(power_shift);
  assign exponent = $signed({1'b0, total_length}) - 8'sd7;
  assign normalized = (product_length >= 5'd11) ? power_product >> (product_length - 5'd11) : power_product << (5'd11 - product_length);

  always_comb begin
    if (power_product == '0 || exponent <= 0) begin
      power_word = '0;
    end else if (exponent >= 8'sd32) begin
      power_word = 15'h7FFF;
    end else begin
      power_word = {exponent[4:0], normalized[9:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_power <= '0;
    end else if (start) begin
      x_power <= '0;
    end else if (power_valid) begin
      x_power <= power_word;
    end
  end

endmodule
