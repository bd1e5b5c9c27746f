// Order-11 complex Levinson-Durbin recursion of one lane on two pooled 18x24 multipliers.
// Each order takes the reflection coefficient k = -Delta / E from the reciprocal, updates the
// predictor from the whitening stage's snapshot of the previous order, updates E (1 - |k|^2) and
// then accumulates the next Delta. Once an order is bad (|k| reaches 1 - 2^-10 or E falls under
// the floor) nothing is written any more, so later orders keep the last good predictor.
module lane_levinson (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [11:0][23:0]       lag_re,
  input  logic [11:0][23:0]       lag_im,
  input  logic [11:1][17:0]       snap_re,
  input  logic [11:1][17:0]       snap_im,
  input  logic [3:0]              snap_count,
  output logic [11:1][17:0]       coef_re,
  output logic [11:1][17:0]       coef_im,
  output logic [16:0]             reciprocal,
  output logic [5:0]              power_exp,
  output logic [3:0]              ready_count
);

  localparam logic [35:0] K_LIMIT_SQUARED = 36'd4286582784;
  localparam int POWER_FLOOR = 2;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    RUN
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_K,
    OP_SQUARE,
    OP_UPDATE,
    OP_POWER,
    OP_DELTA
  } op_t;

  state_t state;
  logic [3:0] order;
  logic [5:0] step;
  logic [5:0] slot;
  logic bad_sticky;

  logic [15:0] power_man;
  logic signed [17:0] k_re;
  logic signed [17:0] k_im;
  logic signed [45:0] delta_re;
  logic signed [45:0] delta_im;
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;
  logic bad_k_q;
  logic [32:0] g_q;
  logic [15:0] g_man_q;
  logic [5:0] g_top_q;
  logic bad_order_q;
  logic signed [42:0] update_re_q;

  // multiplier operands and products
  logic signed [17:0] mul_a [2];
  logic signed [23:0] mul_b [2];
  logic signed [41:0] mul_p [2];

  // operation tags, three cycles deep like the multipliers, and one more for the rounded k
  op_t op_launch;
  logic phase_launch;
  logic [3:0] index_launch;
  op_t op_pipe [4];
  logic phase_pipe [3];
  logic [3:0] index_pipe [3];

  // schedule of the current order, in slots after the k multiply
  logic [5:0] delta_start;
  logic [5:0] power_slot;
  logic [5:0] update_slot;
  logic [5:0] delta_done;
  logic [5:0] next_k_step;
  logic [5:0] ready_step;
  logic [5:0] last_write_step;
  logic k_go;
  logic running;

  // The rounded k takes one cycle more than the k multiply, so the order's steps count from the
  // cycle after the launch.
  assign running = (state == RUN);
  assign slot = step - 6'd1;
  // From order 3 on, the E product takes slot 10 of the pool, between two coefficient updates,
  // and the updates after it move one slot later.
  assign power_slot = (order >= 4'd3) ? 6'd10 : 6'd9;
  assign update_slot = (slot > 6'd10) ? slot - 6'd1 : slot;
  assign delta_start = (order >= 4'd4) ? 6'(2 * order + 5) : 6'd11;
  assign delta_done = delta_start + 6'(2 * order + 3);
  assign next_k_step = (delta_done + 6'd2 > 6'd20) ? delta_done + 6'd2 : 6'd20;
  assign last_write_step = (order >= 4'd4) ? 6'(2 * order + 9) : 6'(2 * order + 8);
  assign ready_step = (last_write_step + 6'd1 > power_slot + 6'd9) ? last_write_step + 6'd1 : power_slot + 6'd9;

  always_comb begin
    k_go = 1'b0;
    if (state == FIRST) begin
      k_go = (step >= 6'd6) && (snap_count >= 4'd1);
    end else if (running && order != 4'd11) begin
      k_go = (step >= next_k_step) && (snap_count >= order + 4'd1);
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      order <= '0;
      step <= '0;
      ready_count <= '0;
    end else begin
      if (start) begin
        state <= FIRST;
        order <= '0;
        step <= '0;
        ready_count <= '0;
      end else begin
        if (step != 6'd63) begin
          step <= step + 6'd1;
        end
        if (k_go) begin
          state <= RUN;
          order <= order + 4'd1;
          step <= '0;
        end
        if (state == FIRST && step == 6'd5) begin
          ready_count <= 4'd1;
        end
        if (running && slot == ready_step && ready_count == order) begin
          ready_count <= order + 4'd1;
        end
        if (running && order == 4'd11 && slot == ready_step) begin
          state <= IDLE;
        end
      end
    end
  end

  // multiplier launch
  logic [3:0] update_index;
  logic [3:0] delta_index;
  logic [3:0] partner;
  logic [3:0] lag_index;
  logic signed [23:0] lag_pick_re;
  logic signed [23:0] lag_pick_im;

  assign update_index = 4'((update_slot - 6'd6) >> 1) + 4'd1;
  assign delta_index = 4'((slot - delta_start) >> 1) + 4'd1;
  assign partner = order - update_index;
  assign lag_index = (slot == delta_start - 6'd1) ? order + 4'd1 : order + 4'd1 - delta_index;
  assign lag_pick_re = lag_re[lag_index];
  assign lag_pick_im = lag_im[lag_index];

  always_comb begin
    op_launch = OP_NONE;
    phase_launch = 1'b0;
    index_launch = '0;
    mul_a[0] = '0;
    mul_b[0] = '0;
    mul_a[1] = '0;
    mul_b[1] = '0;
    if (k_go) begin
      op_launch = OP_K;
      mul_a[0] = {1'b0, reciprocal};
      mul_b[0] = 24'(scaled_re);
      mul_a[1] = {1'b0, reciprocal};
      mul_b[1] = 24'(scaled_im);
    end else if (running && slot == 6'd4) begin
      op_launch = OP_SQUARE;
      mul_a[0] = k_re;
      mul_b[0] = 24'(k_re);
      mul_a[1] = k_im;
      mul_b[1] = 24'(k_im);
    end else if (running && slot == power_slot) begin
      op_launch = OP_POWER;
      mul_a[0] = {2'b00, power_man};
      mul_b[0] = {8'd0, g_man_q};
    end else if (running && update_slot >= 6'd6 && update_slot < 6'(2 * order + 4)) begin
      op_launch = OP_UPDATE;
      phase_launch = update_slot[0];
      index_launch = update_index;
      mul_a[0] = update_slot[0] ? k_im : k_re;
      mul_b[0] = 24'($signed(snap_re[partner]));
      mul_a[1] = update_slot[0] ? k_re : k_im;
      mul_b[1] = 24'($signed(snap_im[partner]));
    end else if (running && order != 4'd11 && slot >= delta_start && slot < delta_start + 6'(2 * order)) begin
      op_launch = OP_DELTA;
      phase_launch = slot[0] ^ delta_start[0];
      index_launch = delta_index;
      mul_a[0] = coef_re[delta_index];
      mul_b[0] = (slot[0] ^ delta_start[0]) ? lag_pick_im : lag_pick_re;
      mul_a[1] = coef_im[delta_index];
      mul_b[1] = (slot[0] ^ delta_start[0]) ? lag_pick_re : lag_pick_im;
    end
  end

  for (genvar unit = 0; unit < 2; unit++) begin : g_mul
    mul_pipe #(.A_WIDTH(18), .B_WIDTH(24)) u_mul (
      .clk(clk),
      .a(mul_a[unit]),
      .b(mul_b[unit]),
      .product(mul_p[unit])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        op_pipe[stage] <= OP_NONE;
      end
    end else begin
      op_pipe[0] <= op_launch;
      op_pipe[1] <= op_pipe[0];
      op_pipe[2] <= op_pipe[1];
      op_pipe[3] <= op_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    phase_pipe[0] <= phase_launch;
    phase_pipe[1] <= phase_pipe[0];
    phase_pipe[2] <= phase_pipe[1];
    index_pipe[0] <= index_launch;
    index_pipe[1] <= index_pipe[0];
    index_pipe[2] <= index_pipe[1];
  end

  // reflection coefficient: rounded in one cycle, saturated in the next
  logic signed [26:0] k_round_re;
  logic signed [26:0] k_round_im;

  function automatic logic signed [17:0] saturate18(input logic signed [42:0] value);
    if (value > 43'sd131071) begin
      return 18'sd131071;
    end else if (value < -43'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // The rounded value is only read in the cycle after the k product, so it needs no enable.
  always_ff @(posedge clk) begin
    k_round_re <= 27'((43'sd32768 - 43'(mul_p[0])) >>> 16);
    k_round_im <= 27'((43'sd32768 - 43'(mul_p[1])) >>> 16);
  end

  logic k_clk;

  clock_gate u_k_gate (
    .clk(clk),
    .enable(op_pipe[3] == OP_K),
    .scan_en(scan_en),
    .gated_clk(k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_re <= saturate18(43'(k_round_re));
    k_im <= saturate18(43'(k_round_im));
  end

  // error power: |k|^2, its limit, 1 - |k|^2 normalized, E (1 - |k|^2)
  logic [35:0] k_squared;
  logic [5:0] g_top;

  assign k_squared = 36'(mul_p[0]) + 36'(mul_p[1]);

  logic square_clk;

  clock_gate u_square_gate (
    .clk(clk),
    .enable(op_pipe[2] == OP_SQUARE),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    bad_k_q <= (k_squared >= K_LIMIT_SQUARED);
    g_q <= 33'(36'd4294967296 - k_squared);
  end

  always_comb begin
    g_top = '0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (g_q[bit_index]) begin
        g_top = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running && slot == 6'd8) begin
      g_top_q <= g_top;
      g_man_q <= 16'(g_q >> (g_top - 6'd15));
    end
  end

  logic signed [7:0] floor_exp;
  assign floor_exp = $signed({2'b00, power_exp}) + $signed({2'b00, g_top_q}) - 8'sd32;

  always_ff @(posedge clk) begin
    if (running && slot == 6'd9) begin
      bad_order_q <= bad_k_q || (floor_exp < 8'(POWER_FLOOR));
    end
  end

  logic write_ok;
  assign write_ok = !bad_order_q && !bad_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_sticky <= 1'b0;
    end else if (start) begin
      bad_sticky <= 1'b0;
    end else if (running && slot == 6'd10 && bad_order_q) begin
      bad_sticky <= 1'b1;
    end
  end

  // E is written at the start and three slots after the E product's launch in a good order
  always_ff @(posedge clk) begin
    if (start) begin
      power_man <= lag_re[0][20:5];
      power_exp <= 6'd20;
    end else if (op_pipe[2] == OP_POWER && write_ok) begin
      if (mul_p[0][31]) begin
        power_man <= mul_p[0][31:16];
        power_exp <= power_exp + g_top_q - 6'd32 + 6'd1;
      end else begin
        power_man <= mul_p[0][30:15];
        power_exp <= power_exp + g_top_q - 6'd32;
      end
    end
  end

  recip16 u_recip (
    .clk(clk),
    .mantissa(power_man),
    .reciprocal(reciprocal)
  );

  // predictor update a[i] = a'[i] + k conj(a'[m - i]) from the snapshot a' of order m - 1
  logic signed [42:0] update_sum;
  logic signed [42:0] update_shifted_re;
  logic signed [42:0] update_shifted_im;
  logic [3:0] write_index;
  logic signed [17:0] new_re;
  logic signed [17:0] new_im;
  logic coef_write;
  logic [3:0] coef_index;
  logic signed [17:0] coef_value_re;
  logic signed [17:0] coef_value_im;

  assign update_sum = 43'(mul_p[0]) - 43'(mul_p[1]);
  assign write_index = index_pipe[2];

  // read only in the cycle after the first half of an update
  always_ff @(posedge clk) begin
    update_re_q <= 43'(mul_p[0]) + 43'(mul_p[1]);
  end

  assign update_shifted_re = (update_re_q + 43'sd32768) >>> 16;
  assign update_shifted_im = (update_sum + 43'sd32768) >>> 16;
  assign new_re = saturate18(43'($signed(snap_re[write_index])) + update_shifted_re);
  assign new_im = saturate18(43'($signed(snap_im[write_index])) + update_shifted_im);

  always_comb begin
    coef_write = 1'b0;
    coef_index = '0;
    coef_value_re = new_re;
    coef_value_im = new_im;
    if (op_pipe[2] == OP_UPDATE && phase_pipe[2]) begin
      coef_write = write_ok;
      coef_index = write_index;
    end else if (running && slot == last_write_step) begin
      coef_write = write_ok;
      coef_index = order;
      coef_value_re = 18'((k_re + 18'sd4) >>> 3);
      coef_value_im = 18'((k_im + 18'sd4) >>> 3);
    end
  end

  // coefficient registers, one clock gate per entry
  for (genvar entry = 1; entry < 12; entry++) begin : g_coef
    logic enable;
    logic gated_clk;
    logic [17:0] value_re;
    logic [17:0] value_im;

    assign enable = start || (coef_write && coef_index == 4'(entry));

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (start) begin
        value_re <= '0;
        value_im <= '0;
      end else begin
        value_re <= coef_value_re;
        value_im <= coef_value_im;
      end
    end

    assign coef_re[entry] = value_re;
    assign coef_im[entry] = value_im;
  end

  // Delta of the next order, then scaled by 2^(3 - e_exp) for the reciprocal multiply
  logic delta_init;
  logic delta_re_write;
  logic delta_im_write;
  logic delta_re_clk;
  logic delta_im_clk;

  // Delta starts from L(m + 1) one slot before its first product, through the lag multiplexer
  // that the products use.
  assign delta_init = running && slot == delta_start - 6'd1 && order != 4'd11;
  assign delta_re_write = start || delta_init || (op_pipe[2] == OP_DELTA && !phase_pipe[2]);
  assign delta_im_write = start || delta_init || (op_pipe[2] == OP_DELTA && phase_pipe[2]);

  clock_gate u_delta_re_gate (
    .clk(clk),
    .enable(delta_re_write),
    .scan_en(scan_en),
    .gated_clk(delta_re_clk)
  );

  clock_gate u_delta_im_gate (
    .clk(clk),
    .enable(delta_im_write),
    .scan_en(scan_en),
    .gated_clk(delta_im_clk)
  );

  always_ff @(posedge delta_re_clk) begin
    if (start) begin
      delta_re <= 46'($signed(lag_re[1])) <<< 13;
    end else if (delta_init) begin
      delta_re <= 46'(lag_pick_re) <<< 13;
    end else begin
      delta_re <= delta_re + 46'(mul_p[0]) - 46'(mul_p[1]);
    end
  end

  always_ff @(posedge delta_im_clk) begin
    if (start) begin
      delta_im <= 46'($signed(lag_im[1])) <<< 13;
    end else if (delta_init) begin
      delta_im <= 46'(lag_pick_im) <<< 13;
    end else begin
      delta_im <= delta_im + 46'(mul_p[0]) + 46'(mul_p[1]);
    end
  end

  // The exponent of E never rises above 20 and the floor keeps it at 2 or more, so the scaling
  // is one right shift of 2 Delta by 0 to 18 places.
  function automatic logic signed [19:0] scale_delta(input logic signed [45:0] value, input logic [5:0] exponent);
    logic signed [46:0] shifted;
    shifted = (47'(value) <<< 1) >>> 5'(exponent - 6'd2);
    if (shifted > 47'sd524287) begin
      return 20'sd524287;
    end else if (shifted < -47'sd524288) begin
      return -20'sd524288;
    end
    return shifted[19:0];
  endfunction

  logic scaled_clk;

  clock_gate u_scaled_gate (
    .clk(clk),
    .enable((state == FIRST && step == 6'd1) || (running && slot == delta_done)),
    .scan_en(scan_en),
    .gated_clk(scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_re <= scale_delta(delta_re, power_exp);
    scaled_im <= scale_delta(delta_im, power_exp);
  end

endmodule
