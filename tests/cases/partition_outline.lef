VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO oam_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 230.000 ;
  SYMMETRY X Y ;
END oam_pipe
END LIBRARY
