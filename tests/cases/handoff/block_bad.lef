# ----------------------------------------------------------------------------
# block_bad.lef  Abstract that disagrees with block.def
# ----------------------------------------------------------------------------
# The outline is 1 um short, data_out sits on the north edge in place of
# the south, clk is on M4, data_in has lost its name and M8 is obstructed.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  SIZE 19 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4.2 1 5.8 9 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.988 9.916 10.012 10 ;
    END
  END clk
  PIN data_in_0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.988 0.084 2.012 ;
    END
  END data_in_0
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 9.916 12.012 10 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 19 10 ;
    LAYER M8 ;
      RECT 0 0 19 10 ;
  END
END block
END LIBRARY
