VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO glrt_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN glrt_lane 0 0 ;
  SIZE 40 BY 40 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal5 ;
        RECT 39.5 19.79 40 20.21 ;
    END
  END clk
  OBS
    LAYER Metal4 ;
      RECT 0 0 40 40 ;
    LAYER Metal5 ;
      RECT 0 0 40 40 ;
  END
END glrt_lane

END LIBRARY
