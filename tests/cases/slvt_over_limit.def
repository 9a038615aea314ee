VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - nand_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - memory_0 fakeram_256x64 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
