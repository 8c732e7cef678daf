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
END DESIGN
