module jarvis_glrt (clk,
    smp_valid,
    det_valid,
    reg_req,
    scan_out);
 input clk;
 input smp_valid;
 output det_valid;
 input reg_req;
 output scan_out;

 sg13g2_dfrbpq_1 valid_q (.D(smp_valid),
    .CLK(clk),
    .RESET_B(reg_req),
    .Q(det_valid));
 sg13g2_buf_1 scan_buffer (.A(det_valid),
    .X(scan_out));
 sg13g2_fill_2 FILLER_0_1 ();
endmodule
