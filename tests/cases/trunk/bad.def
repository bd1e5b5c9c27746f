VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via3_4_case + VIARULE via3Array + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 5 5 50 + ROWCOL 1 1 ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_TRUNK
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 9 ;
    - u_root sg13g2_buf_8 + PLACED ( 100320 18900 ) N ;
    - u_branch_a sg13g2_buf_8 + PLACED ( 50400 49140 ) N ;
    - u_branch_b sg13g2_buf_8 + PLACED ( 150240 49140 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 30240 75600 ) N ;
    - u_leaf sg13g2_inv_4 + PLACED ( 70080 75600 ) N ;
    - u_reg_root sg13g2_buf_8 + PLACED ( 10080 49140 ) N ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 70080 86940 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 150240 75600 ) N ;
    - flop_c sg13g2_dfrbpq_1 + PLACED ( 30240 86940 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -200 ) ( 200 200 )
        + PLACED ( 100320 200 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -200 -200 ) ( 200 200 )
        + PLACED ( 200 49140 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 95000 ) ( 200000 95000 )
      NEW Metal4 0 + SHAPE STRIPE ( 190000 10000 ) via3_4_case
      + RECT Metal4 ( 180000 2000 ) ( 184000 6000 )
      + POLYGON Metal5 ( 120000 50550 ) ( 130000 50550 ) ( 130000 52000 ) ( 128000 52000 ) ( 128000 51000 ) ( 120000 51000 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal4 ( 100320 200 ) ( * 20000 ) ;
    - clk_root ( u_root X ) ( u_branch_a A ) ( u_branch_b A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal4 ( 100800 20000 ) ( * 30000 ) via3_4_case
      NEW Metal3 ( 100800 30000 ) ( 80800 * )
      NEW Metal4 ( 80800 30000 ) ( * 50000 )
      NEW Metal4 ( 100800 30000 ) ( * 50000 )
      NEW Metal5 ( 50400 50000 ) ( 150240 * ) ;
    - clk_a ( u_branch_a X ) ( u_gate CLK ) ( u_leaf A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal4 ( 51360 50000 ) ( * 76000 )
      NEW Metal5 TAPER ( 30240 76000 ) ( 45240 * )
      NEW Metal5 ( 45240 76000 ) ( 70080 * ) ;
    - clk_b ( u_branch_b X ) ( flop_b CLK ) + USE CLOCK
      + ROUTED Metal2 ( 151200 50000 ) ( * 76000 ) ;
    - clk_gated ( u_gate GCLK ) ( flop_c CLK ) + USE CLOCK
      + ROUTED Metal2 ( 31200 76000 ) ( * 87000 ) ;
    - clk_leaf ( u_leaf Y ) ( flop_a CLK ) + USE CLOCK
      + ROUTED Metal2 ( 71040 76000 ) ( * 87000 ) ;
    - reg_clk ( PIN reg_clk ) ( u_reg_root A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK ;
    - reg_clk_root ( u_reg_root X ) + USE CLOCK ;
    - data_near + USE SIGNAL
      + ROUTED Metal4 ( 51960 55000 ) ( * 65000 ) ;
END NETS
END DESIGN
