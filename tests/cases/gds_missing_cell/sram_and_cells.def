# Small layout for scripts/stream_gds.py: one SRAM, two cells, a routed net and a supply stripe pair
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rgs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 810240 100800 ) ;
VIAS 1 ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 530 420  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 3 ;
    - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 7560 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 10080 79380 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 15360 79380 ) N ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 81060 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -45000 ) ( 2000 45000 )
        + FIXED ( 400320 50400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 5000 90720 ) ( 805000 90720 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 400320 5400 ) ( 400320 95400 )
      NEW Metal5 0 + SHAPE STRIPE ( 400320 90720 ) via5_6_4000_2000_1_4_840_840 ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u_inv A ) + USE SIGNAL
      + ROUTED Metal3 ( 150 81060 ) ( 10560 * ) Via2_YX
      NEW Metal2 ( 10560 81060 ) ( * 81480 ) Via1_XY ;
    - n ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 11040 81060 ) ( 15840 * ) Via1_XY
      NEW Metal2 ( 11040 81060 ) Via1_XY ;
END NETS
END DESIGN
