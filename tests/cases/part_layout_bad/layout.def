# ============================================================================
# layout.def : placed partition that misses its floorplan and scan targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 46000 40800 ) ;
ROW ROW_0 unithd 0 0 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - chain_head sky130_fd_sc_hd__sdfxtp_4 + PLACED ( 0 0 ) N ;
    - chain_tail sky130_fd_sc_hd__sdfxtp_4 + PLACED ( 9200 0 ) N ;
    - loose_flop sky130_fd_sc_hd__sdfxtp_4 + PLACED ( 18400 0 ) N ;
    - filler_gate sky130_fd_sc_hd__nand2_4 + PLACED ( 0 2720 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 10350 40300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 10810 40300 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -500 ) ( 70 500 )
        + PLACED ( 20010 40300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + PLACED ( 45500 20000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -20400 ) ( 800 20400 )
        + FIXED ( 23000 20400 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -20400 ) ( 800 20400 )
        + FIXED ( 30000 20400 ) N ;
END PINS
SPECIALNETS 2 ;
    - VPWR ( PIN VPWR ) + USE POWER ;
    - VGND ( PIN VGND ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( chain_head CLK ) ( chain_tail CLK ) ( loose_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_head SCE ) ( chain_tail SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_head SCD ) + USE SIGNAL ;
    - head_q ( chain_head Q ) ( chain_tail SCD ) ( chain_tail D ) ( chain_head D ) + USE SIGNAL ;
    - tail_q ( chain_tail Q ) ( filler_gate A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( filler_gate Y ) + USE SIGNAL ;
END NETS
END DESIGN
