VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2783000 1855000 ) ;
PINS 2 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER met5 ( -1000 -1600 ) ( 1000 1600 )
        + FIXED ( 1000 57650 ) N
      + PORT
        + LAYER met5 ( -1000 -1600 ) ( 1000 1600 )
        + FIXED ( 2782000 57650 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER met5 ( -1000 -1600 ) ( 1000 1600 )
        + FIXED ( 1000 75050 ) N
      + PORT
        + LAYER met5 ( -1000 -1600 ) ( 1000 1600 )
        + FIXED ( 2782000 75050 ) N ;
END PINS
END DESIGN
