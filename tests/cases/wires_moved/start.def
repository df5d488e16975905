VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
SPECIALNETS 1 ;
    - VGND ( * VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - kept ( a X ) ( b A ) + USE SIGNAL
      + ROUTED met1 ( 1000 2000 ) ( 5000 2000 ) ;
    - moved ( c X ) ( d A ) + USE SIGNAL
      + ROUTED met1 ( 1000 4000 ) ( 5000 4000 ) ;
    - changed ( e X ) ( f A ) + USE SIGNAL
      + ROUTED met1 ( 1000 6000 ) ( 5000 6000 ) ;
END NETS
END DESIGN
