// Hands each CUT of the estimator's stream to the lanes in round-robin order.
// A beat goes into the register of the lane group that holds the current lane (lanes 0 and 1 in
// the west half, 2 and 3 in the east half, lane 4 in the middle), and from there to that lane.
// A group register takes a beat only when empty, so the ready toward the estimator comes from a
// flop and a beat takes two cycles, 24 cycles a CUT against at least 102 between CUTs. Each lane's
// valid is a flop of its own, so the whole bus leaves the group from registers.
module lane_dispatch #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cut_valid,
  output logic                   cut_ready,
  input  logic [3:0]             cut_beat,
  input  logic [23:0]            cut_lag_re,
  input  logic [23:0]            cut_lag_im,
  input  logic [31:0]            cut_smp,
  input  logic [15:0]            cut_eta,
  input  logic [5:0]             cut_exp,
  input  logic [5:0]             cut_k,
  input  logic [11:0]            cut_range,
  input  logic                   cut_sweep_start,
  input  logic                   cut_blank,

  output logic [LANES-1:0]       ld_valid,
  input  logic [LANES-1:0]       ld_ready,
  output logic [LANES-1:0][3:0]  ld_beat,
  output logic [LANES-1:0][23:0] ld_lag_re,
  output logic [LANES-1:0][23:0] ld_lag_im,
  output logic [LANES-1:0][31:0] ld_smp,
  output logic [LANES-1:0][15:0] ld_eta,
  output logic [LANES-1:0][5:0]  ld_exp,
  output logic [LANES-1:0][5:0]  ld_k,
  output logic [LANES-1:0][11:0] ld_range,
  output logic [LANES-1:0]       ld_sweep_start,
  output logic [LANES-1:0]       ld_blank
);

  localparam int GROUPS = (LANES > 4) ? 3 : ((LANES > 2) ? 2 : 1);
  localparam int LAST_LANE = LANES - 1;

  function automatic int group_of(int lane);
    return (lane < 2) ? 0 : ((lane < 4) ? 1 : 2);
  endfunction

  // Lane pointer
  logic [2:0] lane;
  logic [1:0] lane_group;
  logic       take;
  logic       cut_done;

  assign lane_group = (lane < 3'd2) ? 2'd0 : ((lane < 3'd4) ? 2'd1 : 2'd2);
  assign cut_done = take && (cut_beat == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 3'd0;
    end else if (cut_done) begin
      lane <= (lane == 3'(LAST_LANE)) ? 3'd0 : lane + 3'd1;
    end
  end

  // Group registers
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0] group_drain;

  assign cut_ready = !group_full[lane_group];
  assign take = cut_valid && cut_ready;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        load;
    logic        full;
    logic [3:0]  beat;
    logic [23:0] lag_re;
    logic [23:0] lag_im;
    logic [31:0] smp;
    logic [15:0] eta;
    logic [5:0]  exponent;
    logic [5:0]  cells;
    logic [11:0] range;
    logic        sweep_start;
    logic        blank;

    assign load = take && (lane_group == 2'(group));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full <= 1'b0;
      end else if (load) begin
        full <= 1'b1;
      end else if (group_drain[group]) begin
        full <= 1'b0;
      end
    end

    assign group_full[group] = full;

    // Bus data is qualified by the valid, so it needs no reset
    always_ff @(posedge clk) begin
      if (load) begin
        beat <= cut_beat;
        lag_re <= cut_lag_re;
        lag_im <= cut_lag_im;
        smp <= cut_smp;
        eta <= cut_eta;
        exponent <= cut_exp;
        cells <= cut_k;
        range <= cut_range;
        sweep_start <= cut_sweep_start;
        blank <= cut_blank;
      end
    end

    // Lanes of the group
    logic [LANES-1:0] lane_taken;

    for (genvar member = 0; member < LANES; member++) begin : g_member
      if (group_of(member) == group) begin : g_in_group
        logic offered;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            offered <= 1'b0;
          end else if (load) begin
            offered <= (lane == 3'(member));
          end else if (group_drain[group]) begin
            offered <= 1'b0;
          end
        end

        assign ld_valid[member] = offered;
        assign lane_taken[member] = offered && ld_ready[member];
        assign ld_beat[member] = beat;
        assign ld_lag_re[member] = lag_re;
        assign ld_lag_im[member] = lag_im;
        assign ld_smp[member] = smp;
        assign ld_eta[member] = eta;
        assign ld_exp[member] = exponent;
        assign ld_k[member] = cells;
        assign ld_range[member] = range;
        assign ld_sweep_start[member] = sweep_start;
        assign ld_blank[member] = blank;
      end else begin : g_other
        assign lane_taken[member] = 1'b0;
      end
    end

    assign group_drain[group] = |lane_taken;
  end

endmodule
