VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO router_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 10.0 ;
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 5.0 0.024 5.024 ;
    END
  END fabric_clk
END router_port

END LIBRARY
