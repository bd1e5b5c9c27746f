// Two balanced flops and a macro whose clock passes a delay chain
module skew_case (clk, rst_n, d, q0, q1);
  input clk;
  input rst_n;
  input d;
  output q0;
  output q1;

  wire clk_root;
  wire clk_late_1;
  wire clk_late_2;
  wire clk_late_3;

  sg13g2_buf_4 u_root (.A(clk), .X(clk_root));
  sg13g2_dfrbpq_1 flop_0 (.CLK(clk_root), .D(d), .RESET_B(rst_n), .Q(q0));
  sg13g2_dfrbpq_1 flop_1 (.CLK(clk_root), .D(q0), .RESET_B(rst_n), .Q(q1));

  sg13g2_dlygate4sd3_1 u_delay_1 (.A(clk_root), .X(clk_late_1));
  sg13g2_dlygate4sd3_1 u_delay_2 (.A(clk_late_1), .X(clk_late_2));
  sg13g2_dlygate4sd3_1 u_delay_3 (.A(clk_late_2), .X(clk_late_3));
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (.A_CLK(clk_late_3));
endmodule
