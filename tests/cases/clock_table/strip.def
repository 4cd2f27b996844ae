# ----------------------------------------------------------------------------
# strip.def  Bank row of the strip for the clock table cases
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pra_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1009260 168210 ) ;
COMPONENTS 8 ;
    - bank\[0\].u_bank pra_bank + FIXED ( 3024 14064 ) N ;
    - bank\[1\].u_bank pra_bank + FIXED ( 118224 14064 ) N ;
    - bank\[2\].u_bank pra_bank + FIXED ( 233424 14064 ) N ;
    - bank\[3\].u_bank pra_bank + FIXED ( 348576 14064 ) N ;
    - bank\[4\].u_bank pra_bank + FIXED ( 901104 14064 ) FN ;
    - bank\[5\].u_bank pra_bank + FIXED ( 785904 14064 ) FN ;
    - bank\[6\].u_bank pra_bank + FIXED ( 670704 14064 ) FN ;
    - bank\[7\].u_bank pra_bank + FIXED ( 555504 14064 ) FN ;
END COMPONENTS
END DESIGN
