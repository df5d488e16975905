# ============================================================================
# part.def : partition with a cell left unplaced
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9200 5440 ) ;
ROW ROW_0 unithd 0 0 N DO 20 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 20 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
- tap sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 0 0 ) N ;
- flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 460 0 ) N ;
- buffer sky130_fd_sc_hd__buf_2 + UNPLACED ;
- fill sky130_fd_sc_hd__fill_1 + PLACED ( 0 2720 ) FS ;
END COMPONENTS
END DESIGN
