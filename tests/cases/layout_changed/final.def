VERSION 5.8 ;
DESIGN xbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 653200 653200 ) ;
END DESIGN
