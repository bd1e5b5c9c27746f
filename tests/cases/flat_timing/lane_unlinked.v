// The lane of the flat timing case with one cell that no library holds
module case_lane (clk, rst_n, ld_data, res_data);
  input clk;
  input rst_n;
  input ld_data;
  output res_data;

  wire clk_lane;
  wire ld_q;
  wire ld_n;

  sg13g2_buf_2 u_clkbuf (.A(clk), .X(clk_lane));
  sg13g2_dfrbpq_1 ld_reg (.CLK(clk_lane), .D(ld_data), .RESET_B(rst_n), .Q(ld_q));
  sg13g2_inv_0 u_inv (.A(ld_q), .Y(ld_n));
  sg13g2_dfrbpq_1 res_reg (.CLK(clk_lane), .D(ld_n), .RESET_B(rst_n), .Q(res_data));
endmodule
