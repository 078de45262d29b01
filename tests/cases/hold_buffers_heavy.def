VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
COMPONENTS 6 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
END COMPONENTS
END DESIGN
