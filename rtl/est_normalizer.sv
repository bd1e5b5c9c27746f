// Normalizer of one CUT's snapshot: lag 0 and the exponent first, then the 22
// parts of lags 1 to 11 in order, handed on as (re, im) pairs of lags 0 to 11.
// A pair waits at the output until the CUT buffer takes it, and meanwhile the
// whole part pipeline is held behind its clock gate.
module est_normalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [40:0] snap_re [12],
  input  logic signed [40:0] snap_im [12],
  input  logic [5:0]         k,
  input  logic [15:0]        floor_power,
  output logic               read_done,
  output logic               pair_valid,
  input  logic               pair_ready,
  output logic signed [23:0] pair_re,
  output logic signed [23:0] pair_im,
  output logic [5:0]         exponent,
  output logic               blank,
  output logic               done
);

  logic        lag0_done;
  logic [20:0] lag0;
  logic [5:0]  lead;
  logic        streaming;
  logic [4:0]  part;
  logic [5:0]  shift;
  logic [3:0]  pairs;
  logic        advance;

  est_lag0 u_lag0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .r0         (snap_re[0][39:0]),
    .k          (k),
    .floor_power(floor_power),
    .done       (lag0_done),
    .blank      (blank),
    .lag0       (lag0),
    .lead       (lead)
  );

  // Part sequence, held with the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      part <= '0;
      read_done <= 1'b0;
    end else begin
      read_done <= streaming & advance & (part == 5'd21);
      if (lag0_done) begin
        streaming <= 1'b1;
        part <= '0;
      end else if (streaming && advance) begin
        part <= part + 5'd1;
        if (part == 5'd21) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lag0_done) begin
      exponent <= lead - 6'd36;
      shift <= lead - 6'd12;
    end
  end

  logic [3:0]         part_lag;
  logic signed [40:0] part_value;
  logic               out_valid;
  logic signed [23:0] out_value;
  logic               out_imag;
  logic signed [23:0] held_re;
  logic               lagk_clk;

  assign part_lag = 4'(part[4:1]) + 4'd1;
  always_comb begin
    part_value = '0;
    for (int k = 1; k < 12; k++) begin
      if (part_lag == 4'(k)) begin
        part_value = part[0] ? snap_im[k] : snap_re[k];
      end
    end
  end

  // Lag 0 always finds the CUT buffer empty, so only the part pipeline is held
  assign advance = ~(out_valid & out_imag & ~pair_ready);

  clock_gate u_lagk_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(lagk_clk)
  );

  est_lagk u_lagk (
    .clk      (lagk_clk),
    .rst_n    (rst_n),
    .in_valid (streaming),
    .in_value (part_value),
    .in_shift (shift),
    .out_valid(out_valid),
    .out_value(out_value)
  );

  // Pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_imag <= 1'b0;
      pairs <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pairs <= '0;
        out_imag <= 1'b0;
      end else if (out_valid && advance) begin
        out_imag <= ~out_imag;
        if (out_imag) begin
          pairs <= pairs + 4'd1;
          done <= pairs == 4'd10;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !out_imag) begin
      held_re <= out_value;
    end
  end

  assign pair_valid = lag0_done | out_valid & out_imag;
  assign pair_re = lag0_done ? 24'(lag0) : held_re;
  assign pair_im = lag0_done ? 24'd0 : out_value;

endmodule
