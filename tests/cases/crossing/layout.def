VERSION 5.8 ;
DESIGN crossing ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - start_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 0 0 ) N ;
    - gate_a sky130_fd_sc_hd__nand2_1 + PLACED ( 10000 0 ) N ;
    - rep_1 sky130_fd_sc_hd__buf_16 + PLACED ( 600000 0 ) N ;
    - rep_2 sky130_fd_sc_hd__buf_16 + PLACED ( 1210000 0 ) N ;
    - gate_b sky130_fd_sc_hd__nand2_1 + PLACED ( 1210000 600000 ) N ;
    - end_reg sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1220000 600000 ) N ;
END COMPONENTS
END DESIGN
