# ============================================================================
# pusch_carrier.lef : outline of a 160 x 100 um partition
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pusch_carrier
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 160.000 BY 100.000 ;
END pusch_carrier

END LIBRARY
