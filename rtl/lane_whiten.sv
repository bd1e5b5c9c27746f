// Whitening and threshold test of one lane on four pooled 19x19 multipliers.
// For each order m it takes a snapshot of the predictor and 1/E_m, forms z_m = b_m^H x, the twelve
// steering terms t_(d,m) through the constant-multiplier DFT, and accumulates X, Q_d = sum |t|^2/E
// and U_d = sum conj(t) z/E in 48-bit saturating rings, with block-floating products aligned by
// per-order shifts. After order 11 the same multipliers evaluate K |U_d|^2 > eta_d Q_d 2^r (1 + X)
// on 17-bit mantissas and the x_power word.
module lane_whiten (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [11:1][17:0]       coef_re,
  input  logic [11:1][17:0]       coef_im,
  input  logic [16:0]             reciprocal,
  input  logic [5:0]              power_exp,
  input  logic [3:0]              ready_count,
  input  logic [11:0][31:0]       samples,
  input  logic [11:0][15:0]       eta,
  input  logic [5:0]              cell_count,
  input  logic [5:0]              lag_exp,
  output logic [11:1][17:0]       snap_re,
  output logic [11:1][17:0]       snap_im,
  output logic [3:0]              snap_count,
  output logic                    done,
  output logic [11:0]             hit,
  output logic [14:0]             x_power
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ORDER,
    DRAIN,
    FINAL
  } state_t;

  typedef enum logic [3:0] {
    OP_NONE,
    OP_Z,
    OP_SQUARE,
    OP_W,
    OP_UQ,
    OP_X,
    OP_TEST,
    OP_POWER,
    OP_RIGHT
  } op_t;

  state_t state;
  logic [3:0] order;
  logic [5:0] cycle;
  logic [5:0] relative;
  logic snap_go;

  // snapshot of the order being whitened
  logic [16:0] snap_reciprocal;
  logic [4:0] sigma;

  // block-floating z and w
  logic signed [38:0] z_re;
  logic signed [38:0] z_im;
  logic signed [17:0] zm_re;
  logic signed [17:0] zm_im;
  logic [4:0] z_exp;
  logic signed [17:0] wm_re;
  logic signed [17:0] wm_im;

  // accumulators
  logic signed [47:0] u_ring_re [12];
  logic signed [47:0] u_ring_im [12];
  logic [47:0] q_ring [12];
  logic [47:0] x_acc;

  // squares of t waiting for their Q multiply
  logic [16:0] power_man [12];
  logic [5:0] power_shift [12];
  logic [3:0] power_write;
  logic [3:0] power_read;

  // shifts of the lag exponent: g = e + 20, q = floor(g / 2), r = g - 2q
  logic signed [6:0] half_g;
  logic signed [6:0] half_q;
  logic half_r;

  assign half_g = 7'($signed(lag_exp)) + 7'sd20;
  assign half_q = half_g >>> 1;
  assign half_r = half_g[0];

  // normalizers, aligner and saturating adds
  function automatic logic [5:0] bit_length50(input logic [49:0] value);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 50; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [22:0] float17(input logic [49:0] value);
    logic [5:0] length;
    logic [5:0] amount;
    length = bit_length50(value);
    amount = (length > 6'd17) ? length - 6'd17 : 6'd0;
    return {amount, 17'(value >> amount)};
  endfunction

  function automatic logic [5:0] float17_shift(input logic [49:0] value);
    logic [5:0] length;
    length = bit_length50(value);
    return (length > 6'd17) ? length - 6'd17 : 6'd0;
  endfunction

  function automatic logic [40:0] block18(input logic signed [47:0] re, input logic signed [47:0] im);
    logic [47:0] magnitude;
    logic [5:0] length;
    logic [5:0] amount;
    logic signed [47:0] shifted_re;
    logic signed [47:0] shifted_im;
    magnitude = (re ^ (re >>> 47)) | (im ^ (im >>> 47));
    length = bit_length50({2'b00, magnitude});
    amount = (length > 6'd17) ? length - 6'd17 : 6'd0;
    shifted_re = re >>> amount;
    shifted_im = im >>> amount;
    return {5'(amount), shifted_re[17:0], shifted_im[17:0]};
  endfunction

  // term 2^amount, clamped to 50 bits: a clamped term saturates the 48-bit sum as the exact one would
  function automatic logic signed [49:0] align(input logic signed [39:0] term, input logic signed [7:0] amount);
    logic [39:0] magnitude;
    logic [5:0] length;
    logic signed [49:0] result;
    if (amount >= 0) begin
      magnitude = term ^ (term >>> 39);
      length = bit_length50({10'd0, magnitude});
      if (term != 0 && (amount >= 8'sd49 || 8'(length) + amount > 8'sd49)) begin
        result = term[39] ? -50'sd562949953421311 : 50'sd562949953421311;
      end else begin
        result = 50'(term) <<< amount[5:0];
      end
    end else if (amount < -8'sd48) begin
      result = term[39] ? -50'sd1 : 50'sd0;
    end else begin
      result = 50'(term) >>> (6'(-amount));
    end
    return result;
  endfunction

  function automatic logic signed [47:0] add_signed(input logic signed [47:0] acc, input logic signed [49:0] term);
    logic signed [50:0] sum;
    sum = 51'(acc) + 51'(term);
    if (sum > 51'sd140737488355327) begin
      return 48'sd140737488355327;
    end else if (sum < -51'sd140737488355328) begin
      return -48'sd140737488355328;
    end
    return sum[47:0];
  endfunction

  function automatic logic [47:0] add_unsigned(input logic [47:0] acc, input logic signed [49:0] term);
    logic signed [50:0] sum;
    sum = $signed({3'b000, acc}) + 51'(term);
    if (sum > 51'sd281474976710655) begin
      return 48'hFFFF_FFFF_FFFF;
    end else if (sum < 0) begin
      return '0;
    end
    return sum[47:0];
  endfunction

  // sequencer
  logic last_cycle;
  logic [4:0] final_step;
  logic [2:0] drain_count;

  assign relative = cycle - 6'(order);
  assign last_cycle = (state == ORDER) && (relative == 6'd22) && (cycle > 6'(order));
  assign snap_go = ((state == WAIT) || (last_cycle && order != 4'd11)) && (ready_count > snap_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      order <= '0;
      cycle <= '0;
      snap_count <= '0;
      drain_count <= '0;
      final_step <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= WAIT;
        order <= '0;
        cycle <= '0;
        snap_count <= '0;
      end else begin
        case (state)
          WAIT: begin
            if (snap_go) begin
              state <= ORDER;
              order <= snap_count;
              cycle <= '0;
              snap_count <= snap_count + 4'd1;
            end
          end
          ORDER: begin
            cycle <= cycle + 6'd1;
            if (last_cycle) begin
              if (order == 4'd11) begin
                state <= DRAIN;
                drain_count <= '0;
              end else if (snap_go) begin
                order <= snap_count;
                cycle <= '0;
                snap_count <= snap_count + 4'd1;
              end else begin
                state <= WAIT;
              end
            end
          end
          DRAIN: begin
            drain_count <= drain_count + 3'd1;
            if (drain_count == 3'd5) begin
              state <= FINAL;
              final_step <= '0;
            end
          end
          FINAL: begin
            final_step <= final_step + 5'd1;
            if (final_step == 5'd22) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // snapshot registers behind their own clock gate
  logic snap_clk;

  clock_gate u_snap_gate (
    .clk(clk),
    .enable(snap_go),
    .scan_en(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_re <= coef_re;
    snap_im <= coef_im;
    snap_reciprocal <= reciprocal;
    sigma <= 5'(6'd20 - power_exp);
  end

  // coefficient and sample of the current z term; a[0] = 1.0
  logic [3:0] term_index;
  logic [3:0] sample_index;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;

  assign term_index = cycle[3:0];
  assign sample_index = order - term_index;
  assign a_re = (term_index == 4'd0) ? 18'sd8192 : $signed(snap_re[term_index]);
  assign a_im = (term_index == 4'd0) ? 18'sd0 : $signed(snap_im[term_index]);
  assign x_re = $signed(samples[sample_index][15:0]);
  assign x_im = $signed(samples[sample_index][31:16]);

  // steering terms
  logic z_phase;
  logic square_phase;
  logic uq_phase;
  logic [3:0] bin_order;
  logic dft_rotate;
  logic signed [17:0] low_re;
  logic signed [17:0] low_im;
  logic signed [17:0] high_re;
  logic signed [17:0] high_im;

  assign z_phase = (state == ORDER) && (cycle <= 6'(order));
  assign square_phase = (state == ORDER) && (cycle > 6'(order)) &&
                        (relative == 6'd3 || relative == 6'd4 || (relative >= 6'd6 && relative <= 6'd9));
  assign uq_phase = (state == ORDER) && (cycle > 6'(order)) && relative >= 6'd10 && relative <= 6'd21;
  assign bin_order = 4'(relative - 6'd10);
  assign dft_rotate = square_phase || (uq_phase && bin_order[0]);

  lane_dft u_dft (
    .clk(clk),
    .scan_en(scan_en),
    .term_valid(z_phase),
    .term_first(cycle == 6'd0),
    .term_re(a_re),
    .term_im(a_im),
    .term_index(sample_index),
    .rotate(dft_rotate),
    .low_re(low_re),
    .low_im(low_im),
    .high_re(high_re),
    .high_im(high_im)
  );

  // per-order shifts
  logic signed [7:0] w_exp;
  logic signed [7:0] u_amount;
  logic signed [7:0] x_amount;
  logic signed [7:0] q_amount;
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;

  assign w_exp = 8'(z_exp) + 8'(sigma) - 8'(half_q) - 8'sd13;
  assign u_amount = w_exp + 8'sd4;
  assign x_amount = 8'(z_exp) + w_exp - 8'(half_q) - 8'(half_r) + 8'sd3;
  assign q_amount = 8'(power_shift[power_read]) + 8'(sigma) - 8'sd24;
  assign t_re = bin_order[0] ? high_re : low_re;
  assign t_im = bin_order[0] ? high_im : low_im;

  // final test operands
  logic [16:0] x_man;
  logic [5:0] x_shift;
  logic [16:0] xp_man;
  logic [5:0] xp_shift;
  logic [40:0] u_float;
  logic [22:0] q_float;
  logic [3:0] test_index;
  logic [3:0] test_bin;
  logic [16:0] s_man_q;
  logic [5:0] s_shift_q;
  logic [16:0] a_man_q;
  logic [5:0] a_shift_q;
  logic [4:0] u_shift_q;
  logic [3:0] right_index;
  logic test_phase;
  logic right_phase;

  assign u_float = block18(u_ring_re[0], u_ring_im[0]);
  assign q_float = float17({2'b00, q_ring[0]});
  assign test_phase = (state == FINAL) && final_step >= 5'd1 && final_step <= 5'd12;
  assign right_phase = (state == FINAL) && final_step >= 5'd7 && final_step <= 5'd18;
  assign test_index = 4'(final_step - 5'd1);
  assign test_bin = test_index[0] ? (test_index >> 1) + 4'd6 : test_index >> 1;
  assign right_index = 4'(final_step - 5'd7);

  // multiplier launch
  op_t op_launch;
  logic [3:0] tag_launch;
  logic signed [7:0] amount_a_launch;
  logic signed [7:0] amount_b_launch;
  logic [4:0] shift_launch;
  logic signed [18:0] mul_a [4];
  logic signed [18:0] mul_b [4];
  logic signed [37:0] mul_p [4];

  always_comb begin
    op_launch = OP_NONE;
    tag_launch = '0;
    amount_a_launch = '0;
    amount_b_launch = '0;
    shift_launch = '0;
    for (int unit = 0; unit < 4; unit++) begin
      mul_a[unit] = '0;
      mul_b[unit] = '0;
    end
    if (z_phase) begin
      op_launch = OP_Z;
      tag_launch = {3'b000, cycle == 6'd0};
      mul_a[0] = 19'(a_re);
      mul_b[0] = 19'(x_re);
      mul_a[1] = 19'(a_im);
      mul_b[1] = 19'(x_im);
      mul_a[2] = 19'(a_re);
      mul_b[2] = 19'(x_im);
      mul_a[3] = 19'(a_im);
      mul_b[3] = 19'(x_re);
    end else if (square_phase) begin
      op_launch = OP_SQUARE;
      mul_a[0] = 19'(low_re);
      mul_b[0] = 19'(low_re);
      mul_a[1] = 19'(low_im);
      mul_b[1] = 19'(low_im);
      mul_a[2] = 19'(high_re);
      mul_b[2] = 19'(high_re);
      mul_a[3] = 19'(high_im);
      mul_b[3] = 19'(high_im);
    end else if ((state == ORDER) && (cycle > 6'(order)) && relative == 6'd5) begin
      op_launch = OP_W;
      mul_a[0] = 19'(zm_re);
      mul_b[0] = {2'b00, snap_reciprocal};
      mul_a[1] = 19'(zm_im);
      mul_b[1] = {2'b00, snap_reciprocal};
    end else if (uq_phase) begin
      op_launch = OP_UQ;
      tag_launch = {3'b000, order == 4'd0};
      amount_a_launch = u_amount;
      amount_b_launch = q_amount;
      mul_a[0] = 19'(wm_re);
      mul_b[0] = 19'(t_re) - 19'(t_im);
      mul_a[1] = 19'(t_re);
      mul_b[1] = 19'(wm_im) - 19'(wm_re);
      mul_a[2] = 19'(t_im);
      mul_b[2] = 19'(wm_re) + 19'(wm_im);
      mul_a[3] = {2'b00, power_man[power_read]};
      mul_b[3] = {2'b00, snap_reciprocal};
    end else if (last_cycle) begin
      op_launch = OP_X;
      amount_a_launch = x_amount;
      mul_a[0] = 19'(zm_re);
      mul_b[0] = 19'(wm_re);
      mul_a[1] = 19'(zm_im);
      mul_b[1] = 19'(wm_im);
    end else if (test_phase) begin
      op_launch = OP_TEST;
      tag_launch = test_index;
      shift_launch = u_float[40:36];
      mul_a[0] = 19'($signed(u_float[35:18]));
      mul_b[0] = 19'($signed(u_float[35:18]));
      mul_a[1] = 19'($signed(u_float[17:0]));
      mul_b[1] = 19'($signed(u_float[17:0]));
      mul_a[2] = {2'b00, x_man};
      mul_b[2] = {3'b000, eta[test_bin]};
      if (final_step == 5'd1) begin
        mul_a[3] = {2'b00, xp_man};
        mul_b[3] = {13'd0, cell_count};
      end
    end
    if (right_phase) begin
      mul_a[3] = {2'b00, q_float[16:0]};
      mul_b[3] = {2'b00, s_man_q};
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_mul
    mul_pipe #(.A_WIDTH(19), .B_WIDTH(19)) u_mul (
      .clk(clk),
      .a(mul_a[unit]),
      .b(mul_b[unit]),
      .product(mul_p[unit])
    );
  end

  // tags travel with the products
  op_t op_pipe [3];
  logic [3:0] tag_pipe [3];
  logic signed [7:0] amount_a_pipe [3];
  logic signed [7:0] amount_b_pipe [3];
  logic [4:0] shift_pipe [3];
  logic power_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        op_pipe[stage] <= OP_NONE;
        power_pipe[stage] <= 1'b0;
      end
    end else begin
      op_pipe[0] <= op_launch;
      op_pipe[1] <= op_pipe[0];
      op_pipe[2] <= op_pipe[1];
      power_pipe[0] <= test_phase && final_step == 5'd1;
      power_pipe[1] <= power_pipe[0];
      power_pipe[2] <= power_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= tag_launch;
    tag_pipe[1] <= tag_pipe[0];
    tag_pipe[2] <= tag_pipe[1];
    amount_a_pipe[0] <= amount_a_launch;
    amount_a_pipe[1] <= amount_a_pipe[0];
    amount_a_pipe[2] <= amount_a_pipe[1];
    amount_b_pipe[0] <= amount_b_launch;
    amount_b_pipe[1] <= amount_b_pipe[0];
    amount_b_pipe[2] <= amount_b_pipe[1];
    shift_pipe[0] <= shift_launch;
    shift_pipe[1] <= shift_pipe[0];
    shift_pipe[2] <= shift_pipe[1];
  end

  // z, its block-floating form and w = z / E
  logic [40:0] z_float;

  logic z_clk;

  clock_gate u_z_gate (
    .clk(clk),
    .enable(op_pipe[2] == OP_Z),
    .scan_en(scan_en),
    .gated_clk(z_clk)
  );

  always_ff @(posedge z_clk) begin
    if (tag_pipe[2][0]) begin
      z_re <= 39'(mul_p[0]) - 39'(mul_p[1]);
      z_im <= 39'(mul_p[2]) + 39'(mul_p[3]);
    end else begin
      z_re <= z_re + 39'(mul_p[0]) - 39'(mul_p[1]);
      z_im <= z_im + 39'(mul_p[2]) + 39'(mul_p[3]);
    end
  end

  assign z_float = block18(48'(z_re), 48'(z_im));

  always_ff @(posedge clk) begin
    z_exp <= z_float[40:36];
    zm_re <= $signed(z_float[35:18]);
    zm_im <= $signed(z_float[17:0]);
  end

  logic signed [37:0] w_round_re;
  logic signed [37:0] w_round_im;

  assign w_round_re = (mul_p[0] + 38'sd32768) >>> 16;
  assign w_round_im = (mul_p[1] + 38'sd32768) >>> 16;

  logic w_clk;

  clock_gate u_w_gate (
    .clk(clk),
    .enable(op_pipe[2] == OP_W),
    .scan_en(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    wm_re <= w_round_re[17:0];
    wm_im <= w_round_im[17:0];
  end

  // |t|^2 as 17-bit mantissas, two a cycle, read back one a cycle in bin order
  // two normalizers serve the squares of t and, in the final test, |U|^2 and x_man eta
  logic [22:0] float_a;
  logic [22:0] float_b;
  logic signed [37:0] square_high;

  logic x_sum_step;
  logic x_float_step;
  logic [49:0] sum_a;
  logic [49:0] sum_b;
  logic [49:0] value_a;
  logic [49:0] value_b;
  logic [5:0] amount_a;
  logic [5:0] amount_b;
  op_t sum_op;
  op_t float_op;
  logic [4:0] sum_shift;
  logic [4:0] float_shift;

  // The sums are registered, then their leading one, so the add, the leading one and the shift
  // take one cycle each. X is summed two cycles before the first final step, which normalizes it.
  assign square_high = (op_pipe[2] == OP_SQUARE) ? mul_p[3] : 38'sd0;
  assign x_sum_step = (state == DRAIN) && (drain_count == 3'd4);
  assign x_float_step = (state == FINAL) && (final_step == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_op <= OP_NONE;
      float_op <= OP_NONE;
    end else begin
      sum_op <= op_pipe[2];
      float_op <= sum_op;
    end
  end

  always_ff @(posedge clk) begin
    sum_a <= x_sum_step ? {2'b00, x_acc} + 50'd65536 : 50'(mul_p[0]) + 50'(mul_p[1]);
    sum_b <= x_sum_step ? {2'b00, x_acc} : 50'(mul_p[2]) + 50'(square_high);
    sum_shift <= shift_pipe[2];
  end

  always_ff @(posedge clk) begin
    value_a <= sum_a;
    value_b <= sum_b;
    amount_a <= float17_shift(sum_a);
    amount_b <= float17_shift(sum_b);
    float_shift <= sum_shift;
  end

  // Once X saturates, 1 + X is 2^48 + 2^16 - 1 and needs a shift of 32, so the shift
  // field is six bits wide all the way to the compare.
  assign float_a = {amount_a, 17'(value_a >> amount_a)};
  assign float_b = {amount_b, 17'(value_b >> amount_b)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_write <= '0;
      power_read <= '0;
    end else begin
      if (snap_go) begin
        power_write <= '0;
        power_read <= '0;
      end else begin
        if (float_op == OP_SQUARE) begin
          power_write <= power_write + 4'd2;
        end
        if (uq_phase) begin
          power_read <= power_read + 4'd1;
        end
      end
    end
  end

  // one clock gate for each pair of entries
  for (genvar pair = 0; pair < 6; pair++) begin : g_power
    logic gated_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(float_op == OP_SQUARE && power_write == 4'(2 * pair)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    // Each pair keeps registers of its own, because one array written under six
    // gated clocks reads as a memory with several write clocks.
    logic [16:0] man_even;
    logic [16:0] man_odd;
    logic [5:0] shift_even;
    logic [5:0] shift_odd;

    always_ff @(posedge gated_clk) begin
      man_even <= float_a[16:0];
      shift_even <= float_a[22:17];
      man_odd <= float_b[16:0];
      shift_odd <= float_b[22:17];
    end

    assign power_man[2 * pair] = man_even;
    assign power_shift[2 * pair] = shift_even;
    assign power_man[2 * pair + 1] = man_odd;
    assign power_shift[2 * pair + 1] = shift_odd;
  end

  // aligned terms, one cycle before they meet the accumulators
  logic accumulate_uq;
  logic accumulate_x;
  logic signed [49:0] u_term_re;
  logic signed [49:0] u_term_im;
  logic signed [49:0] q_term;
  logic accumulate_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_uq <= 1'b0;
      accumulate_x <= 1'b0;
    end else begin
      accumulate_uq <= (op_pipe[2] == OP_UQ);
      accumulate_x <= (op_pipe[2] == OP_X);
    end
  end

  always_ff @(posedge clk) begin
    u_term_re <= align(40'(mul_p[0]) + 40'(mul_p[2]), amount_a_pipe[2]);
    u_term_im <= align(40'(mul_p[0]) + 40'(mul_p[1]), amount_a_pipe[2]);
    q_term <= align(40'(mul_p[3]), amount_b_pipe[2]);
    accumulate_first <= tag_pipe[2][0];
  end

  // U and Q rings: the head is accumulated and moves to the tail
  logic ring_u_move;
  logic ring_q_move;
  logic ring_u_clk;
  logic ring_q_clk;

  assign ring_u_move = accumulate_uq || test_phase;
  assign ring_q_move = accumulate_uq || right_phase;

  // one gate a ring, so the ring registers need no hold path
  clock_gate u_ring_u_gate (
    .clk(clk),
    .enable(ring_u_move),
    .scan_en(scan_en),
    .gated_clk(ring_u_clk)
  );

  clock_gate u_ring_q_gate (
    .clk(clk),
    .enable(ring_q_move),
    .scan_en(scan_en),
    .gated_clk(ring_q_clk)
  );

  // Order 0 adds its terms to zero instead of clearing the rings at the start of a CUT.
  logic signed [47:0] u_head_re;
  logic signed [47:0] u_head_im;
  logic [47:0] q_head;

  assign u_head_re = accumulate_first ? 48'sd0 : u_ring_re[0];
  assign u_head_im = accumulate_first ? 48'sd0 : u_ring_im[0];
  assign q_head = accumulate_first ? 48'd0 : q_ring[0];

  always_ff @(posedge ring_u_clk) begin
    for (int entry = 0; entry < 11; entry++) begin
      u_ring_re[entry] <= u_ring_re[entry + 1];
      u_ring_im[entry] <= u_ring_im[entry + 1];
    end
    u_ring_re[11] <= accumulate_uq ? add_signed(u_head_re, u_term_re) : u_ring_re[0];
    u_ring_im[11] <= accumulate_uq ? add_signed(u_head_im, u_term_im) : u_ring_im[0];
  end

  // Q and X never accumulate in the same cycle, so they share one saturating adder.
  logic [47:0] unsigned_sum;

  assign unsigned_sum = add_unsigned(accumulate_x ? x_acc : q_head, accumulate_x ? u_term_im : q_term);

  always_ff @(posedge ring_q_clk) begin
    for (int entry = 0; entry < 11; entry++) begin
      q_ring[entry] <= q_ring[entry + 1];
    end
    q_ring[11] <= accumulate_uq ? unsigned_sum : q_ring[0];
  end

  logic x_clk;

  clock_gate u_x_gate (
    .clk(clk),
    .enable(start || accumulate_x),
    .scan_en(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (start) begin
      x_acc <= '0;
    end else begin
      x_acc <= unsigned_sum;
    end
  end

  // final test: 1 + X and X as mantissas, through the normalizers of the squares
  logic x_float_clk;

  clock_gate u_x_float_gate (
    .clk(clk),
    .enable(x_float_step),
    .scan_en(scan_en),
    .gated_clk(x_float_clk)
  );

  always_ff @(posedge x_float_clk) begin
    x_man <= float_a[16:0];
    x_shift <= float_a[22:17];
    xp_man <= float_b[16:0];
    xp_shift <= float_b[22:17];
  end

  // |U|^2 and x_man eta as mantissas, then K |U|^2 and the right side's exponent
  logic test_clk;

  clock_gate u_test_gate (
    .clk(clk),
    .enable(float_op == OP_TEST),
    .scan_en(scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk) begin
    a_man_q <= float_a[16:0];
    a_shift_q <= float_a[22:17];
    s_man_q <= float_b[16:0];
    s_shift_q <= float_b[22:17];
    u_shift_q <= float_shift;
  end

  logic [22:0] left_launch;
  logic [7:0] left_exp_launch;
  logic [7:0] right_exp_launch;
  logic [22:0] left_pipe [3];
  logic [7:0] left_exp_pipe [3];
  logic [7:0] right_exp_pipe [3];
  logic [3:0] right_index_pipe [3];
  logic right_pipe [3];

  assign left_launch = 23'(a_man_q) * 23'(cell_count);
  assign left_exp_launch = 8'(a_shift_q) + 8'(2 * u_shift_q) + 8'd10;
  assign right_exp_launch = 8'(q_float[22:17]) + 8'(s_shift_q) + 8'(x_shift) + 8'(half_r);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        right_pipe[stage] <= 1'b0;
      end
    end else begin
      right_pipe[0] <= right_phase;
      right_pipe[1] <= right_pipe[0];
      right_pipe[2] <= right_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    left_pipe[0] <= left_launch;
    left_pipe[1] <= left_pipe[0];
    left_pipe[2] <= left_pipe[1];
    left_exp_pipe[0] <= left_exp_launch;
    left_exp_pipe[1] <= left_exp_pipe[0];
    left_exp_pipe[2] <= left_exp_pipe[1];
    right_exp_pipe[0] <= right_exp_launch;
    right_exp_pipe[1] <= right_exp_pipe[0];
    right_exp_pipe[2] <= right_exp_pipe[1];
    right_index_pipe[0] <= right_index;
    right_index_pipe[1] <= right_index_pipe[0];
    right_index_pipe[2] <= right_index_pipe[1];
  end

  lane_compare u_compare (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .valid(right_pipe[2]),
    .index(right_index_pipe[2]),
    .left(left_pipe[2]),
    .left_exp(left_exp_pipe[2]),
    .right(34'(mul_p[3])),
    .right_exp(right_exp_pipe[2]),
    .power_valid(power_pipe[2]),
    .power_product(23'(mul_p[3])),
    .power_shift(xp_shift),
    .hit(hit),
    .x_power(x_power)
  );

endmodule
