VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - kept ( u0 X ) ( u1 A ) + USE SIGNAL ;
    - other ( u2 X ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
