# ----------------------------------------------------------------------------
# slvt_heavy.def  Block with four SLVT cells in seven
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 5292 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4968 0 ) N ;
    - u_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - u_1 INVx2_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_2 AND2x2_ASAP7_75t_SL + PLACED ( 756 0 ) N ;
    - u_3 BUFx2_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - u_4 INVx1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - u_5 NAND2xp5_ASAP7_75t_L + PLACED ( 2052 0 ) N ;
    - u_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
END COMPONENTS
END DESIGN
