VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 972 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 4536 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 5184 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 5508 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 5832 0 ) N ;
END COMPONENTS
END DESIGN
