VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 354672 221400 ) ;
ROW ROW_0 asap7sc7p5t 34128 1350 FS DO 280 BY 1 STEP 54 0 ;
TRACKS X 16 DO 5542 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - g_cap\[0\].u_cap_mem.u_macro fakeram_256x128 + FIXED ( 16298 1104 ) N ;
    - g_cap\[4\].u_cap_mem.u_macro fakeram_256x128 + FIXED ( 50352 1104 ) FN ;
    - g_cap\[8\].u_cap_mem.u_macro fakeram_256x128 + FIXED ( 67072 1104 ) FN ;
    - g_cap\[12\].u_cap_mem.u_macro fakeram_256x128 + FIXED ( 101126 1104 ) N ;
END COMPONENTS
PINS 2 ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 354630 125052 ) N ;
    - clk_w + NET clk_w + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 176844 96 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 19760 0 ) ( 29616 221400 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 24000 4020 ) ( 24000 220308 ) ;
END SPECIALNETS
END DESIGN
