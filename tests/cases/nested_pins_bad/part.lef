# Bad input of nested_pins.py: the partition's abstract, size only
VERSION 5.8 ;
MACRO tiny_part
  CLASS BLOCK ;
  SIZE 10.000 BY 8.000 ;
END tiny_part
END LIBRARY
