module jarvis_glrt (clk,
    smp_valid,
    det_valid,
    reg_req,
    scan_out,
    VDD);
 input clk;
 input smp_valid;
 output det_valid;
 input reg_req;
 output [1:0] scan_out;
 inout VDD;

 sg13g2_dfrbpq_2 valid_q (.D(smp_valid),
    .CLK(clk),
    .RESET_B(reg_req),
    .Q(det_valid),
    .VDD(VDD));
 sg13g2_buf_1 scan_extra (.A(det_valid),
    .X(scan_out[1]),
    .VDD(VDD));
 sg13g2_fill_2 FILLER_0_1 (.VDD(VDD));
endmodule
