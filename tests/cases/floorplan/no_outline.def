VERSION 5.8 ;
DESIGN dpd_tile ;
COMPONENTS 1 ;
    - u_ref_mem.u_macro fakeram_256x128 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
