# Tile abstract of 70 um square for the channel case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slow_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70 BY 70 ;
END slow_tile

END LIBRARY
