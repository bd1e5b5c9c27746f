// Jarvis-GLRT adaptive Doppler detector.
// The front end writes the sample stream into the corner-turn store and sends one CUT of lags
// and samples at a time to the lanes in round-robin order, and the output stage returns their
// results in the same order. Settings enter through the register port on reg_clk and reach the
// core as a complete set over the configuration crossing.
module jarvis_glrt #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [63:0] smp_data,
  output logic        smp_ready,

  output logic        det_valid,
  output logic [39:0] det_data,
  input  logic        det_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic reg_side_rst_n;
  logic error_rst_n;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  // The frame-error toggle lives on clk but belongs to the register side's reset, so a core reset
  // cannot flip it and report an error that never happened.
  reset_sync u_error_reset (
    .clk      (clk),
    .rst_n_in (reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(error_rst_n)
  );

  // Register port and configuration crossing
  logic        cfg_set_valid;
  logic        cfg_set_seq;
  logic [31:0] cfg_word;
  logic        cfg_ack;
  logic        cfg_req;
  logic [3:0]  cfg_index;
  logic        cfg_busy;
  logic        set_current;
  logic        held_seq;
  logic        frame_error;
  logic        frame_error_reg;
  glrt_pkg::glrt_cfg_t cfg;
  logic        cfg_valid;

  reg_port u_reg (
    .clk          (reg_clk),
    .rst_n        (reg_side_rst_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cfg_set_valid(cfg_set_valid),
    .cfg_set_seq  (cfg_set_seq),
    .cfg_word     (cfg_word),
    .cfg_ack      (cfg_ack),
    .cfg_req      (cfg_req),
    .cfg_index    (cfg_index),
    .cfg_busy     (cfg_busy),
    .set_current  (set_current),
    .held_seq     (held_seq),
    .frame_error  (frame_error_reg)
  );

  config_pull u_pull (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_set_valid(cfg_set_valid),
    .cfg_set_seq  (cfg_set_seq),
    .cfg_word     (cfg_word),
    .cfg_ack      (cfg_ack),
    .cfg_req      (cfg_req),
    .cfg_index    (cfg_index),
    .cfg_busy     (cfg_busy),
    .set_current  (set_current),
    .held_seq     (held_seq),
    .cfg          (cfg),
    .cfg_valid    (cfg_valid)
  );

  toggle_sync u_frame_error (
    .src_clk  (clk),
    .src_rst_n(error_rst_n),
    .src_pulse(frame_error),
    .dst_clk  (reg_clk),
    .dst_rst_n(reg_side_rst_n),
    .dst_pulse(frame_error_reg)
  );

  // Front end: tile writer, corner-turn store and lag estimator
  logic        cut_valid;
  logic        cut_ready;
  logic [3:0]  cut_beat;
  logic [23:0] cut_lag_re;
  logic [23:0] cut_lag_im;
  logic [31:0] cut_smp;
  logic [15:0] cut_eta;
  logic [5:0]  cut_exp;
  logic [5:0]  cut_k;
  logic [11:0] cut_range;
  logic        cut_sweep_start;
  logic        cut_blank;

  glrt_front #(
    .LANES(LANES)
  ) u_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .frame_error    (frame_error),
    .cut_valid      (cut_valid),
    .cut_ready      (cut_ready),
    .cut_beat       (cut_beat),
    .cut_lag_re     (cut_lag_re),
    .cut_lag_im     (cut_lag_im),
    .cut_smp        (cut_smp),
    .cut_eta        (cut_eta),
    .cut_exp        (cut_exp),
    .cut_k          (cut_k),
    .cut_range      (cut_range),
    .cut_sweep_start(cut_sweep_start),
    .cut_blank      (cut_blank)
  );

  // Lane buses
  logic [LANES-1:0]       ld_valid;
  logic [LANES-1:0]       ld_ready;
  logic [LANES-1:0][3:0]  ld_beat;
  logic [LANES-1:0][23:0] ld_lag_re;
  logic [LANES-1:0][23:0] ld_lag_im;
  logic [LANES-1:0][31:0] ld_smp;
  logic [LANES-1:0][15:0] ld_eta;
  logic [LANES-1:0][5:0]  ld_exp;
  logic [LANES-1:0][5:0]  ld_k;
  logic [LANES-1:0][11:0] ld_range;
  logic [LANES-1:0]       ld_sweep_start;
  logic [LANES-1:0]       ld_blank;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_ready;
  logic [LANES-1:0][11:0] res_hit;
  logic [LANES-1:0][14:0] res_xpow;
  logic [LANES-1:0][11:0] res_range;
  logic [LANES-1:0]       res_sweep_start;

  lane_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cut_valid      (cut_valid),
    .cut_ready      (cut_ready),
    .cut_beat       (cut_beat),
    .cut_lag_re     (cut_lag_re),
    .cut_lag_im     (cut_lag_im),
    .cut_smp        (cut_smp),
    .cut_eta        (cut_eta),
    .cut_exp        (cut_exp),
    .cut_k          (cut_k),
    .cut_range      (cut_range),
    .cut_sweep_start(cut_sweep_start),
    .cut_blank      (cut_blank),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_beat        (ld_beat),
    .ld_lag_re      (ld_lag_re),
    .ld_lag_im      (ld_lag_im),
    .ld_smp         (ld_smp),
    .ld_eta         (ld_eta),
    .ld_exp         (ld_exp),
    .ld_k           (ld_k),
    .ld_range       (ld_range),
    .ld_sweep_start (ld_sweep_start),
    .ld_blank       (ld_blank)
  );

  // Detector lanes
  for (genvar index = 0; index < LANES; index++) begin : u_lane
    glrt_lane lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .scan_in        (3'd0),
      .scan_out       (),
      .ld_valid       (ld_valid[index]),
      .ld_ready       (ld_ready[index]),
      .ld_beat        (ld_beat[index]),
      .ld_lag_re      (ld_lag_re[index]),
      .ld_lag_im      (ld_lag_im[index]),
      .ld_smp         (ld_smp[index]),
      .ld_eta         (ld_eta[index]),
      .ld_exp         (ld_exp[index]),
      .ld_k           (ld_k[index]),
      .ld_range       (ld_range[index]),
      .ld_sweep_start (ld_sweep_start[index]),
      .ld_blank       (ld_blank[index]),
      .res_valid      (res_valid[index]),
      .res_ready      (res_ready[index]),
      .res_hit        (res_hit[index]),
      .res_xpow       (res_xpow[index]),
      .res_range      (res_range[index]),
      .res_sweep_start(res_sweep_start[index])
    );
  end

  output_stage #(
    .LANES(LANES)
  ) u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_hit        (res_hit),
    .res_xpow       (res_xpow),
    .res_range      (res_range),
    .res_sweep_start(res_sweep_start),
    .det_valid      (det_valid),
    .det_data       (det_data),
    .det_ready      (det_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
