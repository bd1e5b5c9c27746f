// Normalization of lags 1 to 11, one part a cycle: scale by the shared exponent,
// divide by 12 with the four-stage shift-and-add chain of 1/3 and round half up.
// Every |r(k)| is at most r(0), so the result stays within 2^21 and needs no clamp.
module est_lagk (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [40:0] in_value,
  input  logic [5:0]         in_shift,
  output logic               out_valid,
  output logic signed [23:0] out_value
);

  localparam int STAGES = 4;
  localparam int SHIFTS [STAGES] = '{2, 4, 8, 16};
  // 8 guard bits, the chain's own 2 and the 2 of 12 = 3 x 4
  localparam int FINAL_SHIFT = 12;

  // Scale to 8 guard bits
  logic               valid [STAGES+2];
  logic signed [35:0] value [STAGES+2];
  logic signed [72:0] widened;

  assign widened = {in_value, 32'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES + 2; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < STAGES + 2; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    value[0] <= 36'(widened >>> in_shift);
  end

  // Chain of 1/3
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      value[s+1] <= value[s] + (value[s] >>> SHIFTS[s]);
    end
  end

  // Round half up
  always_ff @(posedge clk) begin
    value[STAGES+1] <= (value[STAGES] + (36'sd1 <<< (FINAL_SHIFT - 1))) >>> FINAL_SHIFT;
  end

  assign out_valid = valid[STAGES+1];
  assign out_value = 24'(value[STAGES+1]);

endmodule
