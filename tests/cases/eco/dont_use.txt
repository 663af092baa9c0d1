sky130_fd_sc_hd__a2111oi_0
sky130_fd_sc_hd__a2111oi_1
sky130_fd_sc_hd__dlygate4sd1_1
sky130_fd_sc_hd__mux4_1
sky130_fd_sc_hd__mux4_2
sky130_fd_sc_hd__o2111ai_1
