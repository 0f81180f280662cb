# Bad input of nested_pins.py: the memory at (1, 2), mirrored about y
VERSION 5.8 ;
DESIGN tiny_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 1 ;
    - u_mem tiny_mem + FIXED ( 1000 2000 ) FN ;
END COMPONENTS
END DESIGN
