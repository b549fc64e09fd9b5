# Bad input of the layout targets check: a slice whose cells are mostly SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bgs_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( hold1 A ) + USE SIGNAL ;
    - chain_b ( hold1 Y ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
