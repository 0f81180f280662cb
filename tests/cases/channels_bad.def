# ============================================================================
# channels_bad.def : tile with a 12 um channel below the switch
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_bad ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 86000 97000 ) ;

COMPONENTS 5 ;
- u_port_w router_port + PLACED ( 0 5000 ) N ;
- u_port_s router_port + PLACED ( 46000 5000 ) N ;
- u_switch router_switch + PLACED ( 8000 37000 ) N ;
- u_port_n router_port + PLACED ( 0 72000 ) N ;
- u_port_e router_port + PLACED ( 46000 72000 ) N ;
END COMPONENTS

END DESIGN
