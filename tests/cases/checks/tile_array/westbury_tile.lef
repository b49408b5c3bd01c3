VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO westbury_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 44 ;
  PIN chain_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -0.042 3.012 0.042 3.036 ;
    END
  END chain_in_valid
  PIN chain_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.958 3.012 20.042 3.036 ;
    END
  END chain_out_valid
  PIN chain_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  -0.042 3.300 0.042 3.324 ;
    END
  END chain_in_data[0]
  PIN chain_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.958 3.396 20.042 3.420 ;
    END
  END chain_out_data[0]
END westbury_tile
END LIBRARY
