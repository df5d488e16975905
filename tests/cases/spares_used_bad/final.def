# ============================================================================
# final.def : case, spare and revision cells in place
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 26 ;
- u_merger.beam_data\[1\]$_DFFE_PP0P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 140000 206720 ) N ;
- u_merger.beam_data\[2\]$_DFFE_PP0P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 150000 206720 ) N ;
- spare_merger_tie_0 sky130_fd_sc_hd__conb_1 + PLACED ( 99820 201280 ) N ;
- spare_merger_1_nand2_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 108100 201280 ) N ;
- spare_merger_2_nor2_2 sky130_fd_sc_hd__nor2_2 + PLACED ( 115920 201280 ) N ;
- spare_merger_3_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 124200 201280 ) N ;
- spare_merger_4_buf_4 sky130_fd_sc_hd__buf_4 + PLACED ( 132020 201280 ) N ;
- output_0 sky130_fd_sc_hd__buf_2 + PLACED ( 160000 206720 ) N ;
- u_merger.arrive_2 sky130_fd_sc_hd__buf_2 + PLACED ( 165000 206720 ) N ;
- u_merger.pick_2 sky130_fd_sc_hd__nand2_2 + PLACED ( 170000 206720 ) N ;
- u_regs.g_version\[0\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 99820 195840 ) N ;
- u_regs.g_version\[1\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 103960 195840 ) N ;
- u_regs.g_version\[2\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 108100 195840 ) N ;
- u_regs.g_version\[3\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 111780 195840 ) N ;
- u_regs.g_version\[4\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 115920 195840 ) N ;
- u_regs.g_version\[5\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 120060 195840 ) N ;
- u_regs.g_version\[6\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 124200 195840 ) N ;
- u_regs.g_version\[7\].u_tie.u_cell sky130_fd_sc_hd__conb_1 + PLACED ( 127880 195840 ) N ;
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
