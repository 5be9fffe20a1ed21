VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182160 92880 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3333 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - way_0 fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - way_1 fakeram_256x64 + FIXED ( 164160 1080 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 70000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 80000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + PLACED ( 90000 92580 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + PLACED ( 91000 92580 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + PLACED ( 92000 92580 ) N ;
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -300 -12 ) ( 300 12 ) + PLACED ( 300 40000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M7 288 + SHAPE STRIPE ( 10000 0 ) ( 10000 92880 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - net_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - net_b ( flop_b QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
