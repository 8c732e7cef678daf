VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000080 769440 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 20160 7560 ) N ;
    - leaf_flop sg13g2_dfrbpq_1 + PLACED ( 30240 7560 ) N ;
    - scan_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 7560 ) N ;
    - neighbour sg13g2_nand2_1 + PLACED ( 77280 7560 ) N ;
    - apb_flop sg13g2_dfrbpq_1 + PLACED ( 100320 7560 ) N ;
    - clock_gate sg13g2_slgcp_1 + PLACED ( 127680 7560 ) N ;
    - gate_buffer sg13g2_buf_4 + PLACED ( 137280 7560 ) N ;
    - gated_flop sg13g2_dfrbpq_1 + PLACED ( 146880 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 10080 300 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 101040 300 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( clock_buffer A ) ( clock_gate CLK ) + USE CLOCK
      + ROUTED Metal4 ( 10080 300 ) ( * 9450 )
      NEW Metal4 ( 10080 9450 ) ( 21000 * )
      NEW Metal5 ( 12000 10500 ) ( 22000 * )
      NEW Metal3 ( 22940 9240 ) ( 23400 * ) ;
    - clock_leaf ( clock_buffer X ) ( leaf_flop CLK ) ( scan_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 23000 9000 ) ( 35000 * )
      NEW Metal5 ( 26000 10080 ) ( 35000 * ) ;
    - apb_clk ( PIN apb_clk ) ( apb_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 101040 300 ) ( * 9000 ) ;
    - data ( neighbour Y ) ( scan_flop D )
      + ROUTED Metal5 ( 40000 7980 ) ( 90000 * ) ;
    - gated ( clock_gate GCLK ) ( gate_buffer A ) + USE CLOCK
      + ROUTED Metal1 ( 135440 10400 ) Via1_XY
      NEW Metal2 ( 135440 10400 ) ( * 11900 ) Via2_YX
      NEW Metal3 ( 135440 11900 ) Via3_XY
      NEW Metal4 ( 135440 11900 ) ( * 10500 ) Via4_YX
      NEW Metal5 ( 135440 10500 ) ( 140200 * ) Via4_YX
      NEW Metal4 ( 140200 10500 ) ( * 9240 ) Via3_XY
      NEW Metal3 ( 140200 9240 ) Via2_YX
      NEW Metal2 ( 140200 9240 ) Via1_XY ;
    - gated_leaf ( gate_buffer X ) ( gated_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
