VERSION 5.8 ;
DESIGN eco_bad ;
COMPONENTS 20 ;
- u0 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u1 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u2 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u3 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u4 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u5 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u6 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u7 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u8 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u9 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u10 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u11 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u12 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u13 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u14 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u15 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u16 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u17 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- u18 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 0 ) N ;
- m0 sky130_fd_sc_hd__mux4_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
