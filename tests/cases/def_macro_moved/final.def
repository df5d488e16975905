VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
ROW ROW_0 unithd 5520 10880 N DO 1280 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 13600 FS DO 1280 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - u_regs.w_held$_DFF_PP0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 50600 13600 ) FS ;
    - u_bank0.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 118680 173760 ) W ;
    - u_part0 xbf_part + FIXED ( 40020 40800 ) N ;
    - u_bank0.u_ram.u_macro_52710 sky130_fd_sc_hd__buf_2 + PLACED ( 12420 10880 ) N ;
    - _0877_ sky130_fd_sc_hd__nand2_1 + PLACED ( 30360 13600 ) FS ;
    - u_rst_slice0.q$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 70380 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 300000 399000 ) S ;
END PINS
END DESIGN
