// Top of the flat timing case: one register feeds both lanes, one takes their results
module case_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;

  wire clk_top;
  wire ld_data;
  wire res_0;
  wire res_1;
  wire res_both;

  sg13g2_buf_2 u_clkbuf (.A(clk), .X(clk_top));
  sg13g2_dfrbpq_1 ld_reg (.CLK(clk_top), .D(din), .RESET_B(rst_n), .Q(ld_data));
  case_lane u_lane_0 (.clk(clk_top), .rst_n(rst_n), .ld_data(ld_data), .res_data(res_0));
  case_lane \u_glrt.u_lane[1].lane  (.clk(clk_top), .rst_n(rst_n), .ld_data(ld_data), .res_data(res_1));
  sg13g2_nand2_1 u_nand (.A(res_0), .B(res_1), .Y(res_both));
  sg13g2_dfrbpq_1 res_reg (.CLK(clk_top), .D(res_both), .RESET_B(rst_n), .Q(dout));
endmodule
