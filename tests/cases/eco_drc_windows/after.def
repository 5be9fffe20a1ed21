VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_windows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 5 ;
    - source_inverter INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - load_buffer BUFx2_ASAP7_75t_R + PLACED ( 12960 12150 ) N ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 32400 22140 ) FS ;
    - eco_gate OR2x2_ASAP7_75t_R + PLACED ( 32940 22140 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2700 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 3 ;
    - near_net ( source_inverter A ) ( TAP_1 VDD ) + USE SIGNAL
      + ROUTED M2 ( 2200 2300 ) ( 2800 * )
      NEW M1 ( 2200 2300 ) VIA12 ;
    - rerouted_net ( source_inverter Y ) ( load_buffer A ) + USE SIGNAL
      + ROUTED M2 ( 2300 2500 ) ( 8000 * )
      NEW M3 ( 8000 2500 ) ( * 5000 )
      NEW M2 ( 8000 5000 ) ( 24000 * )
      NEW M3 ( 24000 5000 ) ( * 12300 )
      NEW M2 ( 13000 12300 ) ( 24000 * )
      NEW M2 ( 24000 12300 ) VIA23 ;
    - far_net ( load_buffer Y ) ( far_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 13100 12400 ) ( 32500 * )
      NEW M4 ( 32500 12400 ) ( * 22300 ) ;
END NETS
END DESIGN
