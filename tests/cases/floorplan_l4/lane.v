module glrt_lane (clk);
  input clk;
  sg13g2_dfrbpq_1 flop_a (.CLK(clk));
  sg13g2_dfrbpq_1 flop_b (.CLK(clk));
  sg13g2_dfrbpq_1 flop_c (.CLK(clk));
endmodule
