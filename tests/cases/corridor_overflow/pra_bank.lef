# ----------------------------------------------------------------------------
# pra_bank.lef  Bank outline for the corridor check case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pra_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 105.192 BY 140.000 ;
END pra_bank
END LIBRARY
