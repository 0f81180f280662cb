# Bad input of nested_pins.py: a memory with one M4 supply bar
VERSION 5.8 ;
MACRO tiny_mem
  CLASS BLOCK ;
  SIZE 4.000 BY 2.000 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.100 0.500 3.900 0.596 ;
    END
  END VDD
END tiny_mem
END LIBRARY
