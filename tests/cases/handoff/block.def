# ----------------------------------------------------------------------------
# block.def  Small block for the abstract check
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_sub sub + FIXED ( 10000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 5000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 9958 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
END PINS
END DESIGN
