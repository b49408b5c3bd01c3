VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN westbury_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 21600 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 190 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 190 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 270 270 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
END COMPONENTS
PINS 6 ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 10812 ) N ;
    - chain_out_valid + NET chain_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 10758 12060 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 5412 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 5892 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 6372 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 6852 42 ) N ;
END PINS
NETS 7 ;
    - chain_in_valid ( PIN chain_in_valid ) ( u_flop0 D ) + USE SIGNAL ;
    - chain_out_valid ( PIN chain_out_valid ) ( u_flop1 QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - flop0_q ( u_flop0 QN ) ( u_flop1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
