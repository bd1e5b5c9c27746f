VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_block_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_TRUNK
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_root sg13g2_buf_16 + PLACED ( 96000 18900 ) N ;
    - u_lane_drv sg13g2_buf_16 + PLACED ( 76000 49140 ) N ;
    - u_sram_drv sg13g2_buf_8 + PLACED ( 136000 49140 ) N ;
    - u_lane glrt_lane + FIXED ( 20000 200000 ) N ;
    - u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 170000 100000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -200 ) ( 200 200 )
        + PLACED ( 100320 200 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal4 ( 100320 200 ) ( * 18000 ) ;
    - clk_root ( u_root X ) ( u_lane_drv A ) ( u_sram_drv A ) + USE CLOCK + NONDEFAULTRULE CLOCK_TRUNK
      + ROUTED Metal4 ( 101760 22000 ) ( * 40000 )
      NEW Metal5 ( 77760 40000 ) ( 137760 * )
      NEW Metal4 ( 77760 40000 ) ( * 50000 )
      NEW Metal4 ( 137760 40000 ) ( * 50000 )
      NEW Metal4 ( 60500 205000 ) ( * 215000 ) ;
    - clk_lane ( u_lane_drv X ) ( u_lane clk ) + USE CLOCK
      + ROUTED Metal3 ( 80640 50000 ) ( * 220000 )
      NEW Metal5 ( 59800 220000 ) ( 80640 * ) ;
    - clk_sram ( u_sram_drv X ) ( u_sram A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 140640 50000 ) ( * 100130 ) ;
END NETS
END DESIGN
