VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN westbury ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 104000 ) ;
COMPONENTS 8 ;
    - u_tile0 westbury_tile + FIXED ( 10000 56000 ) N ;
    - u_tile1 westbury_tile + FIXED ( 35000 56000 ) N ;
    - u_tile2 westbury_tile + FIXED ( 60000 56000 ) N ;
    - u_tile3 westbury_tile + FIXED ( 85000 56000 ) N ;
    - u_tile4 westbury_tile + FIXED ( 115000 56000 ) N ;
    - u_tile5 westbury_tile + FIXED ( 140000 56000 ) N ;
    - u_tile6 westbury_tile + FIXED ( 165000 56000 ) N ;
    - u_tile7 westbury_tile + FIXED ( 190000 56000 ) N ;
END COMPONENTS
NETS 14 ;
    - chain_valid_0 ( u_tile0 chain_out_valid ) ( u_tile1 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 30000 59024 ) ( 35000 * ) ;
    - chain_data_0 ( u_tile0 chain_out_data[0] ) ( u_tile1 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 30000 59312 ) ( 35000 * ) ;
    - chain_valid_1 ( u_tile1 chain_out_valid ) ( u_tile2 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 55000 59024 ) ( 60000 * ) ;
    - chain_data_1 ( u_tile1 chain_out_data[0] ) ( u_tile2 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 55000 59312 ) ( 60000 * ) ;
    - chain_valid_2 ( u_tile2 chain_out_valid ) ( u_tile3 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 80000 59024 ) ( 82000 * ) VIA45 ( * 59504 ) ( 85000 * ) VIA45 ( * 59024 ) ;
    - chain_data_2 ( u_tile2 chain_out_data[0] ) ( u_tile3 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 80000 59312 ) ( 85000 * ) ;
    - chain_valid_3 ( u_tile3 chain_out_valid ) ( u_tile4 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 105000 59024 ) ( 115000 * ) ;
    - chain_data_3 ( u_tile3 chain_out_data[0] ) ( u_tile4 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 105000 59312 ) ( 115000 * ) ;
    - chain_valid_4 ( u_tile4 chain_out_valid ) ( u_tile5 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 135000 59024 ) ( 140000 * ) ;
    - chain_data_4 ( u_tile4 chain_out_data[0] ) ( u_tile5 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 135000 59312 ) ( 140000 * ) ;
    - chain_valid_5 ( u_tile5 chain_out_valid ) ( u_tile6 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 160000 59024 ) ( 165000 * ) ;
    - chain_data_5 ( u_tile5 chain_out_data[0] ) ( u_tile6 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 160000 59312 ) ( 165000 * ) ;
    - chain_valid_6 ( u_tile6 chain_out_valid ) ( u_tile7 chain_in_valid ) + USE SIGNAL
      + ROUTED M4 ( 185000 59024 ) ( 190000 * ) ;
    - chain_data_6 ( u_tile6 chain_out_data[0] ) ( u_tile7 chain_in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 185000 59312 ) ( 190000 * ) ;
END NETS
END DESIGN
