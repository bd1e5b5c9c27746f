# Written by tests/cases/floorplan_l4/make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jarvis_glrt_l4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5008800 1349460 ) ;
ROW ROW_0 CoreSite 4320 7560 N DO 10417 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 1338120 FS DO 10417 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
- u_glrt.u_lane\[0\].lane glrt_lane + FIXED ( 4320 7560 ) N ;
- u_glrt.u_lane\[1\].lane glrt_lane + FIXED ( 4320 700000 ) FS ;
- u_glrt.u_lane\[2\].lane glrt_lane + FIXED ( 4004480 7560 ) N ;
- u_glrt.u_lane\[3\].lane glrt_lane + FIXED ( 4004480 841740 ) S ;
- u_glrt.u_front.u_store.g_macro\[0\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1100000 7560 ) N ;
- u_glrt.u_front.u_store.g_macro\[1\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1540000 7560 ) N ;
- u_glrt.u_front.u_store.g_macro\[2\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2180000 7560 ) N ;
- u_glrt.u_front.u_store.g_macro\[3\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2620000 7560 ) N ;
- u_glrt.u_front.u_store.g_macro\[4\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1100000 571500 ) N ;
- u_glrt.u_front.u_store.g_macro\[5\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1540000 571500 ) N ;
- u_glrt.u_front.u_store.g_macro\[6\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2180000 571500 ) N ;
- u_glrt.u_front.u_store.g_macro\[7\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2620000 571500 ) N ;
- u_glrt.u_front.u_store.g_macro\[8\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1100000 1142820 ) N ;
- u_glrt.u_front.u_store.g_macro\[9\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1540000 1142820 ) N ;
- u_glrt.u_front.u_store.g_macro\[10\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2180000 1142820 ) N ;
- u_glrt.u_front.u_store.g_macro\[11\].u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2620000 1142820 ) N ;
- u_glrt.u_reg.flop_a sg13g2_sdfrbpq_1 + PLACED ( 2000000 300000 ) N ;
- u_glrt.u_reg.flop_b sg13g2_dfrbpq_1 + PLACED ( 2100000 300000 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 0 674000 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 2000000 0 ) N ;
- scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 5008800 674000 ) N ;
- scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 5008800 675000 ) N ;
- scan_in[12] + NET scan_in_12 + DIRECTION INPUT + USE SIGNAL + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 5008800 676000 ) N ;
- scan_out[12] + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal3 ( -100 0 ) ( 100 200 ) + PLACED ( 5008800 677000 ) N ;
END PINS
NETS 5 ;
- scan_in_0 ( PIN scan_in[0] ) ( u_glrt.u_lane\[1\].lane scan_in[0] ) ;
- scan_out_0 ( PIN scan_out[0] ) ( u_glrt.u_lane\[1\].lane scan_out[0] ) ;
- clk ( PIN clk ) ( u_glrt.u_reg.flop_a CLK ) ( u_glrt.u_reg.flop_b CLK ) ;
- scan_in_12 ( PIN scan_in[12] ) ( u_glrt.u_reg.flop_a SCD ) ;
- reg_ack ( PIN reg_ack ) ( PIN scan_out[12] ) ( u_glrt.u_reg.flop_a Q ) ;
END NETS
END DESIGN
