VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 29 ;
    - u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 20000 20000 ) N ;
    - clock_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 4760 5440 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 0 5440 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_8 + PLACED ( 10000 5440 ) N ;
    - u00 sky130_fd_sc_hd__nand2_1 + PLACED ( 460 8160 ) FS ;
    - u01 sky130_fd_sc_hd__nand2_1 + PLACED ( 1840 8160 ) FS ;
    - u02 sky130_fd_sc_hd__nand2_1 + PLACED ( 3220 8160 ) FS ;
    - u03 sky130_fd_sc_hd__nand2_1 + PLACED ( 4600 8160 ) FS ;
    - u04 sky130_fd_sc_hd__nand2_1 + PLACED ( 5980 8160 ) FS ;
    - u05 sky130_fd_sc_hd__nand2_1 + PLACED ( 7360 8160 ) FS ;
    - u06 sky130_fd_sc_hd__nand2_1 + PLACED ( 8740 8160 ) FS ;
    - u07 sky130_fd_sc_hd__nand2_1 + PLACED ( 10120 8160 ) FS ;
    - u08 sky130_fd_sc_hd__nand2_1 + PLACED ( 11500 8160 ) FS ;
    - u09 sky130_fd_sc_hd__nand2_1 + PLACED ( 12880 8160 ) FS ;
    - u10 sky130_fd_sc_hd__nand2_1 + PLACED ( 14260 8160 ) FS ;
    - u11 sky130_fd_sc_hd__nand2_1 + PLACED ( 15640 8160 ) FS ;
    - u12 sky130_fd_sc_hd__nand2_1 + PLACED ( 17020 8160 ) FS ;
    - u13 sky130_fd_sc_hd__nand2_1 + PLACED ( 18400 8160 ) FS ;
    - u14 sky130_fd_sc_hd__nand2_1 + PLACED ( 19780 8160 ) FS ;
    - u15 sky130_fd_sc_hd__nand2_1 + PLACED ( 21160 8160 ) FS ;
    - u16 sky130_fd_sc_hd__nand2_1 + PLACED ( 22540 8160 ) FS ;
    - u17 sky130_fd_sc_hd__nand2_1 + PLACED ( 23920 8160 ) FS ;
    - u18 sky130_fd_sc_hd__nand2_1 + PLACED ( 25300 8160 ) FS ;
    - u19 sky130_fd_sc_hd__nand2_1 + PLACED ( 26680 8160 ) FS ;
    - u20 sky130_fd_sc_hd__nand2_1 + PLACED ( 28060 8160 ) FS ;
    - u21 sky130_fd_sc_hd__nand2_1 + PLACED ( 29440 8160 ) FS ;
    - u22 sky130_fd_sc_hd__nand2_1 + PLACED ( 30820 8160 ) FS ;
    - u23 sky130_fd_sc_hd__nand2_1 + PLACED ( 32200 8160 ) FS ;
    - u24 sky130_fd_sc_hd__nand2_1 + PLACED ( 33580 8160 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2100 242 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -150 ) ( 300 150 )
        + PLACED ( 0 50000 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK
      + ROUTED met2 ( 2100 340 ) ( * 5780 ) ;
    - clock_root_clock ( clock_root X ) ( u_sram clk0 ) + USE CLOCK ;
    - din ( PIN din ) ( u00 A ) ( u01 A ) + USE SIGNAL ;
END NETS
END DESIGN
