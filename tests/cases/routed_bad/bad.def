VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routed_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 40500 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - slvt_a INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - slvt_b INVx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - rvt_c INVx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - slvt_in_keepout INVx1_ASAP7_75t_SL + PLACED ( 45000 40500 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 2000 ) N ;
END PINS
NETS 3 ;
    - in ( PIN in ) ( slvt_a A ) + USE SIGNAL
      + ROUTED M4 ( 0 2000 ) ( 2300 * ) ;
    - above_m7 ( slvt_a Y ) ( slvt_b A ) + USE SIGNAL
      + ROUTED M2 ( 2300 1200 ) ( 5500 * )
      NEW M8 ( 2300 1200 ) ( 5500 * ) ;
    - into_keepout ( slvt_b Y ) ( slvt_in_keepout A ) + USE SIGNAL
      + ROUTED M3 ( 5500 1200 ) ( * 45000 )
      NEW M4 ( 5500 45000 ) ( 45100 * ) ;
END NETS
END DESIGN
