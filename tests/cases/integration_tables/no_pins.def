VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 356400 223020 ) ;
COMPONENTS 1 ;
    - u_ref_mem.u_macro fakeram_256x128 + FIXED ( 186926 137712 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
