# ----------------------------------------------------------------------------
# hold_heavy.def  Block whose hold buffers take a quarter of its area
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4968 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_gate NAND2xp5_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
    - hold_spare BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
