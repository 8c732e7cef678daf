VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vp8_inter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2899680 2237760 ) ;
ROW ROW_1_0 CoreSite 7680 11340 FS DO 1628 BY 1 STEP 480 0 ;
ROW ROW_0_0 CoreSite 7680 7560 N DO 1628 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2093280 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1847520 360 ) N ;
END PINS
END DESIGN
