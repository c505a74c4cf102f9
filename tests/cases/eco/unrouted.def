VERSION 5.8 ;
DESIGN lane ;
VIAS 1 ;
    - VIA12_1 + RECT M1 ( -10 -10 ) ( 10 10 ) ;
END VIAS
NETS 2 ;
    - changed ( c Y ) ( d A ) + USE SIGNAL ;
    - single ( e Y ) + USE SIGNAL ;
END NETS
END DESIGN
