// One detector lane: GLRT test of a CUT against its Toeplitz clutter estimate.
// Every load input lands in a pin register, from which the CUT goes beat by beat into one bank while
// the lane is idle. The Levinson stage runs the recursion one order ahead of the whitening stage,
// which snapshots each order, accumulates X, Q_d and U_d and ends with the threshold test.
// A blank CUT, or one whose lag 0 lies outside [2^20, 2^21) or whose K is 0, gives no hits and x_power 0.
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

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN,
    HOLD
  } state_t;

  state_t state;
  state_t state_next;

  // Pin register
  logic        pin_valid;
  logic [3:0]  pin_beat;
  logic [23:0] pin_lag_re;
  logic [23:0] pin_lag_im;
  logic [31:0] pin_smp;
  logic [15:0] pin_eta;
  logic [5:0]  pin_exp;
  logic [5:0]  pin_k;
  logic [11:0] pin_range;
  logic        pin_sweep_start;
  logic        pin_blank;
  logic        pin_clk;
  logic        load_fire;
  logic        load_done;

  // ld_ready is the registered "idle next cycle", and an idle lane takes the pin register's beat in
  // every cycle. So the pin register is free whenever ld_ready is high, and it doubles as the skid
  // register for the one beat that can arrive in the cycle after the last beat of a CUT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (ld_ready) begin
      pin_valid <= ld_valid;
    end
  end

  clock_gate u_pin_gate (
    .clk(clk),
    .enable(ld_ready),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= ld_beat;
    pin_lag_re <= ld_lag_re;
    pin_lag_im <= ld_lag_im;
    pin_smp <= ld_smp;
    pin_eta <= ld_eta;
    pin_exp <= ld_exp;
    pin_k <= ld_k;
    pin_range <= ld_range;
    pin_sweep_start <= ld_sweep_start;
    pin_blank <= ld_blank;
  end

  assign load_fire = pin_valid && (state == IDLE);
  assign load_done = load_fire && pin_beat == 4'd11;

  // CUT bank, one clock gate per beat
  logic [11:0][23:0] work_lag_re;
  logic [11:0][23:0] work_lag_im;
  logic [11:0][31:0] work_smp;
  logic [11:0][15:0] work_eta;
  logic [5:0] work_exp;
  logic [5:0] work_k;
  logic [11:0] work_range;
  logic work_sweep_start;
  logic work_blank;

  for (genvar beat = 0; beat < 12; beat++) begin : g_bank
    logic gated_clk;
    logic [23:0] lag_re_q;
    logic [23:0] lag_im_q;
    logic [31:0] smp_q;
    logic [15:0] eta_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(load_fire && pin_beat == 4'(beat)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      lag_re_q <= pin_lag_re;
      lag_im_q <= pin_lag_im;
      smp_q <= pin_smp;
      eta_q <= pin_eta;
    end

    assign work_lag_re[beat] = lag_re_q;
    assign work_lag_im[beat] = lag_im_q;
    assign work_smp[beat] = smp_q;
    assign work_eta[beat] = eta_q;
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(load_fire && pin_beat == 4'd0),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    work_exp <= pin_exp;
    work_k <= pin_k;
    work_range <= pin_range;
    work_sweep_start <= pin_sweep_start;
    work_blank <= pin_blank;
  end

  // control
  logic skip;
  logic engine_start;
  logic whiten_done;
  logic result_write;
  logic [11:0] engine_hit;
  logic [14:0] engine_xpow;

  assign skip = work_blank || work_k == 6'd0 || work_lag_re[0][23:21] != 3'd0 || !work_lag_re[0][20];
  assign engine_start = (state == CHECK) && !skip;

  // The result register is refilled only once it is empty, so res_ready reaches res_valid alone.
  assign result_write = (state == HOLD) && !res_valid;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load_done) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = skip ? HOLD : RUN;
      end
      RUN: begin
        if (whiten_done) begin
          state_next = HOLD;
        end
      end
      default: begin
        if (result_write) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ld_ready <= 1'b0;
    end else begin
      state <= state_next;
      ld_ready <= (state_next == IDLE);
    end
  end

  // engines
  logic [11:1][17:0] coef_re;
  logic [11:1][17:0] coef_im;
  logic [11:1][17:0] snap_re;
  logic [11:1][17:0] snap_im;
  logic [16:0] reciprocal;
  logic [5:0] power_exp;
  logic [3:0] ready_count;
  logic [3:0] snap_count;

  lane_levinson u_levinson (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(engine_start),
    .lag_re(work_lag_re),
    .lag_im(work_lag_im),
    .snap_re(snap_re),
    .snap_im(snap_im),
    .snap_count(snap_count),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .reciprocal(reciprocal),
    .power_exp(power_exp),
    .ready_count(ready_count)
  );

  lane_whiten u_whiten (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(engine_start),
    .coef_re(coef_re),
    .coef_im(coef_im),
    .reciprocal(reciprocal),
    .power_exp(power_exp),
    .ready_count(ready_count),
    .samples(work_smp),
    .eta(work_eta),
    .cell_count(work_k),
    .lag_exp(work_exp),
    .snap_re(snap_re),
    .snap_im(snap_im),
    .snap_count(snap_count),
    .done(whiten_done),
    .hit(engine_hit),
    .x_power(engine_xpow)
  );

  // result, held until taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (result_write) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_write) begin
      res_hit <= skip ? 12'd0 : engine_hit;
      res_xpow <= skip ? 15'd0 : engine_xpow;
      res_range <= work_range;
      res_sweep_start <= work_sweep_start;
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 3'd0;

endmodule
