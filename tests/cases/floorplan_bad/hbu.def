VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hbu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 70000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_topo0.u_macro fakeram7_256x32 + FIXED ( 20088 27000 ) N ;
    - u_topo1.u_macro fakeram7_256x32 + FIXED ( 28458 27000 ) N ;
    - first_q SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - second_q SDFHx1_ASAP7_75t_L + PLACED ( 18900 1350 ) FS ;
    - near_macro BUFx2_ASAP7_75t_L + PLACED ( 18900 27000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - west_flit[0] + NET west_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4020 ) N ;
    - east_flit[0] + NET east_flit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 4500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5412 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6012 69958 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -800 -30000 ) ( 800 30000 )
        + FIXED ( 50000 35000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - chain_0 ( first_q QN ) ( second_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_q QN ) + USE SIGNAL ;
    - west_flit[0] ( PIN west_flit[0] ) ( first_q D ) + USE SIGNAL ;
END NETS
END DESIGN
