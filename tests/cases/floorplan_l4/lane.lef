VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO glrt_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000.000 BY 500.000 ;
  SYMMETRY X Y ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 999.400 250.000 1000.000 250.200 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 999.400 251.260 1000.000 251.460 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 20.000 1000.000 22.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 50.000 1000.000 52.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 1000.000 500.000 ;
  END
END glrt_lane
END LIBRARY
