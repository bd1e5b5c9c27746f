VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jarvis_glrt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 6 ;
    - u_clk sg13g2_buf_1 + PLACED ( 49000 5000 ) N ;
    - u_smp sg13g2_buf_1 + PLACED ( 39000 30000 ) N ;
    - d_smp sg13g2_antennanp + PLACED ( 41000 30000 ) N ;
    - u_req sg13g2_buf_1 + PLACED ( 5000 18000 ) N ;
    - u_out0 sg13g2_buf_1 + PLACED ( 95000 18000 ) N ;
    - u_out1 sg13g2_buf_1 + PLACED ( 95000 23000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50100 360 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40100 39640 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 20100 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 20100 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 99640 22100 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_clk A ) + USE SIGNAL
      + ROUTED Metal1 ( 49480 7100 ) Via1_YY
      NEW Metal2 ( 49480 7100 ) ( * 360 )
      NEW Metal2 ( 49480 360 ) ( 50100 * ) ;
    - smp_valid ( PIN smp_valid ) ( u_smp A ) ( d_smp A ) + USE SIGNAL
      + ROUTED Metal1 ( 39480 32100 ) Via1_YY
      NEW Metal2 ( 39480 32100 ) ( * 39640 )
      NEW Metal2 ( 39480 39640 ) ( 40100 * )
      NEW Metal1 ( 41720 30860 ) Via1_YY
      NEW Metal2 ( 41720 30860 ) ( * 32100 )
      NEW Metal2 ( 39480 32100 ) ( 41720 * ) ;
    - reg_req ( PIN reg_req ) ( u_req A ) + USE SIGNAL
      + ROUTED Metal1 ( 5480 20100 ) Via1_YY
      NEW Metal2 ( 5480 20100 ) Via2_YX
      NEW Metal3 ( 5480 20100 ) Via3_XY
      NEW Metal4 ( 5480 20100 ) ( 360 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_out0 X ) + USE SIGNAL
      + ROUTED Metal1 ( 96450 20600 ) Via1_YY
      NEW Metal2 ( 96450 20600 ) ( * 20100 )
      NEW Metal2 ( 96450 20100 ) Via2_YX
      NEW Metal3 ( 96450 20100 ) ( 99640 * ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_out1 X ) + USE SIGNAL
      + ROUTED Metal1 ( 96450 25600 ) Via1_YY
      NEW Metal2 ( 96450 25600 ) ( * 22100 )
      NEW Metal2 ( 96450 22100 ) Via2_YX
      NEW Metal3 ( 96450 22100 ) ( 99640 * ) ;
END NETS
END DESIGN
