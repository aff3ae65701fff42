VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kvc_vault
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 180 ;
END kvc_vault

END LIBRARY
