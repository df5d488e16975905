# ============================================================================
# layout.def : routed block with an unplaced cell, overlaps, open supplies
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN final_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18400 10880 ) ;
ROW ROW_0 unithd 0 0 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 40 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 0 5440 N DO 40 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 0 8160 FS DO 40 BY 1 STEP 460 0 ;
TRACKS X 230 DO 40 STEP 460 LAYER li1 ;
TRACKS Y 170 DO 32 STEP 340 LAYER li1 ;
TRACKS X 170 DO 54 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 32 STEP 340 LAYER met1 ;
TRACKS X 230 DO 40 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 23 STEP 460 LAYER met2 ;
TRACKS X 340 DO 27 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 16 STEP 680 LAYER met3 ;
TRACKS X 460 DO 20 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 11 STEP 920 LAYER met4 ;
COMPONENTS 4 ;
- u_a sky130_fd_sc_hd__inv_2 + PLACED ( 920 0 ) N ;
- u_b sky130_fd_sc_hd__inv_2 + PLACED ( 1380 0 ) N ;
- u_c sky130_fd_sc_hd__inv_2 + UNPLACED ;
- u_d sky130_fd_sc_hd__inv_2 + PLACED ( 4600 2720 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
- VPWR + USE POWER ;
- VGND + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- n1 ( u_a Y ) ( u_d A ) + ROUTED met1 ( 1190 1530 ) ( 9010 1530 ) ;
- n2 ( u_b Y ) ( u_c A ) + ROUTED met1 ( 1190 1530 ) ( 9010 1530 ) ;
END NETS
END DESIGN
