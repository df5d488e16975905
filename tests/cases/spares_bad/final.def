# ============================================================================
# final.def : case, one spare moved beyond the legalizer's reach
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 21 ;
- clkbuf_0_axi_clk sky130_fd_sc_hd__clkbuf_8 + PLACED ( 150420 201280 ) N ;
- spare_regs_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 99840 201280 ) N ;
- spare_regs_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 108120 201280 ) N ;
- spare_regs_2_dfrtp_2 sky130_fd_sc_hd__dfrtp_2 + PLACED ( 115940 201280 ) N ;
- spare_regs_3_buf_4 sky130_fd_sc_hd__buf_4 + PLACED ( 154220 201280 ) N ;
- u_regs.g_version\[0\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 99840 195840 ) N ;
- u_regs.g_version\[1\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 103980 195840 ) N ;
- u_regs.g_version\[2\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 108120 195840 ) N ;
- u_regs.g_version\[3\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 111800 195840 ) N ;
- u_regs.g_version\[4\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 115940 195840 ) N ;
- u_regs.g_version\[5\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 120080 195840 ) N ;
- u_regs.g_version\[6\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 124220 195840 ) N ;
- u_regs.g_version\[7\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 127900 195840 ) N ;
- u_regs.read_0 sky130_fd_sc_hd__and2_2 + PLACED ( 140000 190400 ) N ;
- u_regs.read_1 sky130_fd_sc_hd__and2_2 + PLACED ( 142300 190400 ) N ;
- u_regs.read_2 sky130_fd_sc_hd__and2_2 + PLACED ( 144600 190400 ) N ;
- u_regs.read_3 sky130_fd_sc_hd__and2_2 + PLACED ( 146900 190400 ) N ;
- u_regs.read_4 sky130_fd_sc_hd__and2_2 + PLACED ( 149200 190400 ) N ;
- u_regs.read_5 sky130_fd_sc_hd__and2_2 + PLACED ( 151500 190400 ) N ;
- u_regs.read_6 sky130_fd_sc_hd__and2_2 + PLACED ( 153800 190400 ) N ;
- u_regs.read_7 sky130_fd_sc_hd__and2_2 + PLACED ( 156100 190400 ) N ;
END COMPONENTS
END DESIGN
