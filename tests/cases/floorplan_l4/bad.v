module jarvis_glrt_l4 (clk, reg_ack);
  input clk;
  output reg_ack;
  glrt_lane \u_glrt.u_lane[0].lane  ();
  glrt_lane \u_glrt.u_lane[1].lane  ();
  glrt_lane \u_glrt.u_lane[2].lane  ();
  glrt_lane \u_glrt.u_lane[3].lane  ();
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_glrt.u_front.u_store.g_macro[0].u_sram.u_macro  ();
  sg13g2_dfrbpq_1 \u_glrt.u_reg.flop_a  (.CLK(clk), .Q(reg_ack));
  sg13g2_dfrbpq_1 \u_glrt.u_reg.flop_b  (.CLK(clk));
endmodule
