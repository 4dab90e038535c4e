VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 6 ;
    - u_fast_0 BUFx4_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - u_fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - u_fast_2 INVx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - u_slow DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
END COMPONENTS
END DESIGN
