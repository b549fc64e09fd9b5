# Bad input of the layout targets check: a top of one flop and one chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bgs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - flop_c SDFHx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_c SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
