VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_part0 xbf_part + FIXED ( 40020 40800 ) N ;
    - u_part1 xbf_part + FIXED ( 1040020 40800 ) N ;
    - rep0 sky130_fd_sc_hd__buf_4 + PLACED ( 168360 700000 ) N ;
    - rep1 sky130_fd_sc_hd__buf_4 + PLACED ( 172960 700000 ) N ;
    - rep2 sky130_fd_sc_hd__buf_4 + PLACED ( 1168360 700000 ) N ;
END COMPONENTS
NETS 3 ;
    - kept ( rep0 X ) ( u_part0 vec_data[0] ) + USE SIGNAL ;
    - other ( rep1 X ) ( u_part0 vec_data[1] ) + USE SIGNAL ;
    - far ( rep2 X ) ( u_part1 vec_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
