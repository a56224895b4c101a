# =============================================================================
# floorplan_targets_band.lef : partition outline for the bad floorplan
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO aln_band
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 174.258 BY 46.71 ;
END aln_band

END LIBRARY
