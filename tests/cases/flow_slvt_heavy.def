VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_inv2 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 10000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 20000 10000 ) N ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( u_inv0 A ) + USE SIGNAL ;
    - n0 ( u_inv0 Y ) ( u_inv1 A ) + USE SIGNAL ;
    - n1 ( u_inv1 Y ) ( u_inv2 A ) + USE SIGNAL ;
    - y ( PIN y ) ( u_inv2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
