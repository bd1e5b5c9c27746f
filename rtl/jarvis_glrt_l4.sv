// Four-lane derivative of the detector, with the ports of jarvis_glrt
module jarvis_glrt_l4 (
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

  jarvis_glrt #(
    .LANES(4)
  ) u_glrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_last (smp_last),
    .smp_data (smp_data),
    .smp_ready(smp_ready),
    .det_valid(det_valid),
    .det_data (det_data),
    .det_ready(det_ready),
    .reg_req  (reg_req),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
