VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO brc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 112.536 BY 129.6 ;
END brc_lane

END LIBRARY
