# ============================================================================
# top.def : top that holds three partitions of four
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 120000 ) ;
COMPONENTS 4 ;
- u_part0 xbf_part + PLACED ( 0 0 ) N ;
- u_part1 xbf_part + PLACED ( 130000 0 ) N ;
- u_part2 xbf_part + PLACED ( 260000 0 ) N ;
- buffer sky130_fd_sc_hd__buf_2 + PLACED ( 400000 40800 ) N ;
END COMPONENTS
END DESIGN
