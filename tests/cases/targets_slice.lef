VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qpc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 146.502 BY 155.520 ;
END qpc_slice

END LIBRARY
