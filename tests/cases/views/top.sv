// Port list for the bad cases of the view checks
module jarvis_glrt (
  input  logic       clk,
  input  logic       smp_valid,
  output logic       det_valid,
  input  logic       reg_req,
  output logic [1:0] scan_out
);
endmodule
