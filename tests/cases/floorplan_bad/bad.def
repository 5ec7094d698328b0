VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN yelm_vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 178380 291330 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3285 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 289980 FS DO 3285 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 6069 STEP 48 LAYER M4 ;
COMPONENTS 12 ;
    - bank0 fakeram_256x128 + FIXED ( 16254 192240 ) FN ;
    - bank1 fakeram_256x128 + FIXED ( 16254 105840 ) FN ;
    - bank2 fakeram_256x128 + FIXED ( 16254 17280 ) FN ;
    - bank3 fakeram_256x128 + FIXED ( 62478 192240 ) N ;
    - bank4 fakeram_256x128 + FIXED ( 62478 105840 ) E ;
    - bank5 fakeram_256x128 + FIXED ( 62478 17280 ) N ;
    - bank6 fakeram_256x128 + FIXED ( 87264 192240 ) N ;
    - bank7 fakeram_256x128 + FIXED ( 87264 105840 ) FN ;
    - bank8 fakeram_256x128 + FIXED ( 87264 17280 ) FN ;
    - bank9 fakeram_256x128 + FIXED ( 115614 192240 ) N ;
    - bank10 fakeram_256x128 + FIXED ( 115614 105840 ) N ;
    - bank11 fakeram_256x128 + FIXED ( 115614 17304 ) N ;
END COMPONENTS
PINS 4 ;
    - core_ld0_valid + NET core_ld0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 178368 100032 ) N ;
    - core_stall + NET core_stall + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 100512 ) N ;
    - dma_wr_valid + NET dma_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 178368 120000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80004 12 ) N ;
END PINS
NETS 4 ;
    - core_ld0_valid ( PIN core_ld0_valid ) + USE SIGNAL ;
    - core_stall ( PIN core_stall ) + USE SIGNAL ;
    - dma_wr_valid ( PIN dma_wr_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE CLOCK ;
END NETS
END DESIGN
