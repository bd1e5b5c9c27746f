VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO jarvis_glrt
  CLASS BLOCK ;
  SIZE 100 BY 45 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.481000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.090200 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 50.0 0 50.2 0.72 ;
    END
  END clk
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 40.0 39.28 40.2 40 ;
    END
  END smp_valid
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.495000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 0 20.0 0.72 20.2 ;
    END
  END reg_req
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.595000 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 20.0 100 20.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.595000 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 22.0 100 22.2 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 10 2 12 38 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 40 ;
    LAYER Metal2 ;
      RECT 0 0 100 40 ;
    LAYER Metal3 ;
      RECT 0 0 100 40 ;
    LAYER Metal4 ;
      RECT 0 0 100 40 ;
    LAYER Metal5 ;
      RECT 0 0 100 40 ;
    LAYER TopMetal2 ;
      RECT 0 0 100 40 ;
  END
END jarvis_glrt

END LIBRARY
