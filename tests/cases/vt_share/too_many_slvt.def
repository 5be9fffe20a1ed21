VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - way_0 fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
    - fast_1 INVx2_ASAP7_75t_SL + PLACED ( 21000 1080 ) N ;
    - plain_0 NAND2xp5_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 23000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 30000 3240 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 31000 1080 ) N ;
END COMPONENTS
END DESIGN
