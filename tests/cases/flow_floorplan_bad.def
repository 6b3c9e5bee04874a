VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 20000 10000 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 10000 ) N ;
END PINS
NETS 2 ;
    - desc_valid ( PIN desc_valid ) ( u_inv A ) + USE SIGNAL ;
    - rec_valid ( PIN rec_valid ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
