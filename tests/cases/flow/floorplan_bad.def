VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lzd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 90000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - ram_a fakeram_256x128 + FIXED ( 1080 1080 ) S ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 18500 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 90000 ) N ;
    - plain_a DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 90000 ) N ;
    - tap_a TAPCELL_ASAP7_75t_L + PLACED ( 1080 90000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 100000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 50000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -50 ) ( 500 50 )
        + FIXED ( 30000 95000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 1000 + SHAPE STRIPE ( 0 95000 ) ( 60000 95000 )
      + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - scan_in ( PIN scan_in ) ( flop_a SI ) + USE SIGNAL ;
    - n1 ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
