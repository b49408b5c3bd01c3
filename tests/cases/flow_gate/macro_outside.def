VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 1470 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 59130 FS DO 1470 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
- u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
- u_ram_a fakeram7_256x32 + FIXED ( 2430 2700 ) N ;
- u_ram_b fakeram7_256x32 + FIXED ( 75870 2700 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- din + NET din + DIRECTION INPUT + USE SIGNAL ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
- VDD ( u_launch VDD ) ( u_capture VDD ) ( u_ram_a VDD ) ( u_ram_b VDD ) + USE POWER ;
- VSS ( u_launch VSS ) ( u_capture VSS ) ( u_ram_a VSS ) ( u_ram_b VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( u_launch CLK ) ( u_capture CLK ) ( u_ram_a clk ) ( u_ram_b clk ) ;
- din ( PIN din ) ( u_launch D ) ;
- stage ( u_launch QN ) ( u_capture D ) ;
- dout ( u_capture QN ) ( PIN dout ) ;
END NETS
END DESIGN
