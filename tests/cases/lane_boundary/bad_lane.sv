// Bad case for the lane boundary check: a lane whose ports break each rule once
module glrt_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [3:0]  ld_beat,
  input  logic [23:0] ld_lag_re,
  input  logic [23:0] ld_lag_im,
  input  logic [31:0] ld_smp,
  input  logic [15:0] ld_eta,
  input  logic [5:0]  ld_exp,
  input  logic [5:0]  ld_k,
  input  logic [11:0] ld_range,
  input  logic        ld_sweep_start,
  input  logic        ld_blank,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [11:0] res_hit,
  output logic [14:0] res_xpow,
  output logic [11:0] res_range,
  output logic        res_sweep_start
);

  logic busy;
  logic [3:0] beat_q;
  logic [11:0] range_q;
  logic [11:0] range_copy;
  logic [14:0] sum_q;
  logic [11:0] hit_q;
  logic sweep_q;

  // ready from a gate, and the valid into logic
  assign ld_ready = !busy && rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (ld_valid && ld_ready && ld_beat == 4'd11) begin
      busy <= 1'b1;
    end else if (res_valid && res_ready) begin
      busy <= 1'b0;
    end
  end

  // one input into two registers
  always_ff @(posedge clk) begin
    beat_q <= ld_beat;
    range_q <= ld_range;
    range_copy <= ld_range;
    sum_q <= ld_lag_re[14:0] ^ ld_lag_im[14:0] ^ ld_smp[14:0] ^ ld_smp[31:17] ^ {ld_eta[14:0]} ^ {ld_exp, ld_k, 3'd0};
    hit_q <= {ld_smp[16:15], ld_lag_re[23:15], ld_eta[15]};
    sweep_q <= ld_sweep_start ^ ld_blank ^ ld_lag_im[23];
  end

  // result ready into the data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= busy && !res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (res_ready) begin
      res_range <= range_q;
      res_sweep_start <= sweep_q;
    end
  end

  // outputs from logic
  assign res_hit = hit_q ^ range_copy;
  assign res_xpow = sum_q + {11'd0, beat_q};
  assign scan_out = 3'd0;

endmodule
