VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_agent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 393120 237600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 7200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - ingress_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 200000 ) N ;
    - snoop_flop SDFHx1_ASAP7_75t_R + PLACED ( 380000 200000 ) N ;
    - monitor_buffer BUFx2_ASAP7_75t_R + PLACED ( 245000 210000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + PLACED ( 100000 237300 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -300 -12 ) ( 300 12 ) + PLACED ( 300 200000 ) N ;
    - snp0_valid + NET snp0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -300 -12 ) ( 300 12 ) + PLACED ( 300 190000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 200000 120000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 235872 204600 ) ( 260872 229600 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 237600 )
      NEW M8 1600 + SHAPE STRIPE ( 0 40000 ) ( 393120 40000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 237600 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( ingress_flop CLK ) ( snoop_flop CLK ) + USE SIGNAL ;
    - req0_valid ( PIN req0_valid ) ( ingress_flop D ) + USE SIGNAL ;
    - snp0_valid ( PIN snp0_valid ) ( snoop_flop QN ) + USE SIGNAL ;
    - snoop_data ( ingress_flop QN ) ( monitor_buffer A ) ( snoop_flop D )
      + ROUTED M8 ( 20000 200000 ) ( 380000 * ) + USE SIGNAL ;
END NETS
END DESIGN
