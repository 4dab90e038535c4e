VERSION 5.8 ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 4 ;
    - u_fast_0 BUFx4_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - u_slow DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
