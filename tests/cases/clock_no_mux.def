VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_leaf BUFx4_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_w + NET clk_w + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + FIXED ( 10800 0 ) N ;
    - clk_n + NET clk_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + FIXED ( 11760 0 ) N ;
END PINS
NETS 3 ;
    - clk_w ( PIN clk_w ) ( u_leaf A ) + USE SIGNAL ;
    - clk_n ( PIN clk_n ) + USE SIGNAL ;
    - clk_leaf ( u_leaf Y ) ( u_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
