// Collects lane results in the dispatch order and drives the detection port.
// Each lane group has a result register where the bus leaves its half, filled from the group's
// lanes in their own turn, which is the round-robin order restricted to the group. The output
// register then takes from the group of the next lane in the global order and holds the word
// until det_ready. Each lane's ready is a flop of its own.
module output_stage #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       res_valid,
  output logic [LANES-1:0]       res_ready,
  input  logic [LANES-1:0][11:0] res_hit,
  input  logic [LANES-1:0][14:0] res_xpow,
  input  logic [LANES-1:0][11:0] res_range,
  input  logic [LANES-1:0]       res_sweep_start,

  output logic                   det_valid,
  output logic [39:0]            det_data,
  input  logic                   det_ready
);

  localparam int GROUPS = (LANES > 4) ? 3 : ((LANES > 2) ? 2 : 1);
  localparam int LAST_LANE = LANES - 1;

  function automatic int group_of(int lane);
    return (lane < 2) ? 0 : ((lane < 4) ? 1 : 2);
  endfunction

  function automatic int first_of(int group);
    return 2 * group;
  endfunction

  function automatic int last_of(int group);
    return (2 * group + 1 < LANES) ? 2 * group + 1 : LANES - 1;
  endfunction

  // Global turn
  logic [2:0]        lane;
  logic [1:0]        lane_group;
  logic [GROUPS-1:0] group_full;
  logic [GROUPS-1:0][39:0] group_word;
  logic              advance;

  assign lane_group = (lane < 3'd2) ? 2'd0 : ((lane < 3'd4) ? 2'd1 : 2'd2);
  assign advance = group_full[lane_group] && (!det_valid || det_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= 3'd0;
    end else if (advance) begin
      lane <= (lane == 3'(LAST_LANE)) ? 3'd0 : lane + 3'd1;
    end
  end

  // Group result registers
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = first_of(group);
    localparam int LAST = last_of(group);

    logic        full;
    logic [2:0]  turn;
    logic        fill;
    logic [39:0] word;

    assign fill = !full && res_valid[turn];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full <= 1'b0;
        turn <= 3'(FIRST);
      end else if (fill) begin
        full <= 1'b1;
        turn <= (turn == 3'(LAST)) ? 3'(FIRST) : turn + 3'd1;
      end else if (advance && (lane_group == 2'(group))) begin
        full <= 1'b0;
      end
    end

    // Result data is qualified by the valid, so it needs no reset
    always_ff @(posedge clk) begin
      if (fill) begin
        word <= {res_range[turn], res_hit[turn], res_sweep_start[turn], res_xpow[turn]};
      end
    end

    // Each flop holds "empty and this lane's turn" for the next cycle
    for (genvar member = 0; member < LANES; member++) begin : g_member
      if (group_of(member) == group) begin : g_in_group
        logic asked;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            asked <= (member == FIRST);
          end else if (fill) begin
            asked <= 1'b0;
          end else if (advance && (lane_group == 2'(group))) begin
            asked <= (turn == 3'(member));
          end
        end

        assign res_ready[member] = asked;
      end
    end

    assign group_full[group] = full;
    assign group_word[group] = word;
  end

  // Detection port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else if (advance) begin
      det_valid <= 1'b1;
    end else if (det_ready) begin
      det_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      det_data <= group_word[lane_group];
    end
  end

endmodule
