VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN compare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 22680 ) ;
ROW ROW_0 CoreSite 4320 7560 N DO 45 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4320 11340 FS DO 45 BY 1 STEP 480 0 ;
TRACKS X 480 DO 63 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 54 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 63 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 54 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 63 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 54 STEP 420 LAYER Metal3 ;
GCELLGRID X 0 DO 5 STEP 7200 ;
GCELLGRID Y 0 DO 4 STEP 7200 ;
VIAS 1 ;
    - via1_2_case + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 5 ;
    - u_in sg13g2_buf_1 + PLACED ( 8160 7560 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 12000 7560 ) N ;
    - u_out sg13g2_buf_1 + PLACED ( 12000 11340 ) FS ;
    - FILLER_0_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 5760 7560 ) N ;
    - FILLER_1_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 4320 11340 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -300 -300 ) ( 300 300 )
        + FIXED ( 2160 7560 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 8640 360 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 14880 22320 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4320 11340 ) ( 25920 11340 )
      NEW Metal2 2200 + SHAPE STRIPE ( 2160 3780 ) ( 2160 18900 )
      NEW Metal1 0 + SHAPE STRIPE ( 2160 11340 ) via1_2_case ;
END SPECIALNETS
FILLS 2 ;
    - LAYER Metal2 RECT ( 0 0 ) ( 2000 1000 ) ;
    - LAYER Metal3 RECT ( 0 0 ) ( 1000 2000 ) ;
END FILLS
NETS 3 ;
    - a ( PIN a ) ( u_in A ) + USE SIGNAL
      + ROUTED Metal2 ( 8640 360 ) ( * 9240 )
      NEW Metal1 ( 8640 9240 ) Via1_XY ;
    - n1 ( u_in X ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 9600 9660 ) ( 12480 * )
      NEW Metal1 ( 9600 9660 ) Via1_XY
      NEW Metal1 ( 12480 9660 ) Via1_XY ;
    - y ( u_inv Y ) ( u_out A ) ( PIN y ) + USE SIGNAL
      + ROUTED Metal3 ( 13440 9240 ) ( * 13440 )
      NEW Metal2 ( 13440 13440 ) ( 14880 * )
      NEW Metal2 ( 14880 13440 ) ( * 22320 )
      NEW Metal2 ( 13440 9240 ) Via2_YX
      NEW Metal2 ( 13440 13440 ) Via2_YX
      NEW Metal1 ( 13440 9240 ) Via1_XY
      NEW Metal1 ( 13440 13440 ) Via1_XY ;
END NETS
END DESIGN
