# ============================================================================
# top.def : partitions 40 um apart and a buffer in a channel
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 120000 ) ;
COMPONENTS 5 ;
- u_part0 xbf_part + PLACED ( 0 0 ) N ;
- u_part1 xbf_part + PLACED ( 130000 0 ) N ;
- u_part2 xbf_part + PLACED ( 270000 0 ) N ;
- u_part3 xbf_part + PLACED ( 400000 0 ) N ;
- stray sky130_fd_sc_hd__buf_2 + PLACED ( 110000 40800 ) N ;
END COMPONENTS
END DESIGN
