# ============================================================================
# xbf_part.lef : outline of a partition for the floorplan case
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO xbf_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END xbf_part

END LIBRARY
