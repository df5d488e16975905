VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 194 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_first sky130_fd_sc_hd__inv_1 + PLACED ( 10120 5440 ) N ;
    - u_third sky130_fd_sc_hd__inv_2 + PLACED ( 30360 5440 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 50460 99000 ) S ;
END PINS
END DESIGN
