VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stubs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
NETS 3 ;
    - dropped ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M1 ( 1000 1000 ) VIA12 ( 1500 * ) ( 1497 * 0 ) ;
    - covered ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 1400 * 0 ) ( 1397 * 0 ) ;
    - long ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 1000 3000 ) ( 1400 * ) ( 1380 * 0 ) ;
END NETS
END DESIGN
