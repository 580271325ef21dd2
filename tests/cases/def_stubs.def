VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stubs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - covered ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 9585 74673 ) VIA23 ( * 74943 ) VIA23 ( 9120 * ) ( 9117 * 0 ) ;
    - covered_new ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M1 ( 13149 87129 ) VIA12 ( 12897 * )
      NEW M2 ( 13005 86517 ) ( 13110 * ) ( 13113 * 0 )
      NEW M3 ( 12861 86823 ) VIA23 ;
    - kept ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 1100 * ) ( 1120 * 0 )
      NEW M2 ( 3000 2000 ) ( 3009 * 0 )
      NEW M2 ( 4000 2000 ) ( 4100 * ) ( 4105 * 0 ) VIA23 ;
END NETS
END DESIGN
