VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 216000 150000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 148650 FS DO 3960 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_topo0.u_macro fakeram7_256x34 + FIXED ( 3000 106920 ) MY ;
    - u_topo1.u_macro fakeram7_256x34 + FIXED ( 3000 58000 ) MY ;
    - first_q SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - west_flit[0] + NET west_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60012 ) N ;
    - east_flit[0] + NET east_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 215958 60012 ) N ;
END PINS
NETS 1 ;
    - west_flit[0] ( PIN west_flit[0] ) ( first_q D ) + USE SIGNAL ;
END NETS
END DESIGN
