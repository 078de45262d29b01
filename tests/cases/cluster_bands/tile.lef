VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cgra_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.736 BY 19.44 ;
END cgra_tile

END LIBRARY
