VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN westbury_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) N ;
    - west_reg SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) FS ;
    - east_reg SDFHx1_ASAP7_75t_SL + PLACED ( 108 270 ) N ;
    - _0001_ NAND2x1_ASAP7_75t_SL + PLACED ( 1404 0 ) FS ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
    - hold13 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2000 0 ) FS ;
END COMPONENTS
END DESIGN
