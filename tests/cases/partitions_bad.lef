# ============================================================================
# partitions_bad.lef : small partition and block outlines for bad cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO router_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
END router_port

MACRO router_switch
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70 BY 25 ;
END router_switch

MACRO dense_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 8.5 BY 8.5 ;
END dense_block

END LIBRARY
