# Bad input of nested_pins.py: the partition at (20, 30), mirrored about x
VERSION 5.8 ;
DESIGN tiny_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 1 ;
    - u_part tiny_part + FIXED ( 20000 30000 ) FS ;
END COMPONENTS
END DESIGN
