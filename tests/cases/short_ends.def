VERSION 5.8 ;
DESIGN short_ends ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - path_end ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 400 * ) ( 403 * 0 )
      NEW M2 ( 100 200 ) VIA23 ;
    - lone_end ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M2 ( 500 200 ) ( 800 * 0 )
      NEW M2 ( 800 200 ) ( 803 * 0 ) ;
    - long_end ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 900 200 ) ( 1200 * ) ( 1220 * 0 ) ;
    - upright_end ( g Y ) ( h A ) + USE SIGNAL
      + ROUTED M3 ( 1300 200 ) ( * 500 ) ( * 506 0 )
      NEW M3 ( 1300 200 ) VIA23 ;
END NETS
END DESIGN
