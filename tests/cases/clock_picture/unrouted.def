VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 3 ;
    - clock_root sky130_fd_sc_hd__clkbuf_16 + PLACED ( 2000 5440 ) N ;
    - clock_rib_0 sky130_fd_sc_hd__clkbuf_16 + PLACED ( 5000 30000 ) N ;
    - u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 80000 30000 ) N ;
END COMPONENTS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK
      ;
    - clock_root_clock ( clock_root X ) ( clock_rib_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED met4 ( 4000 6000 ) ( * 30000 )
      NEW met3 ( 4000 30000 ) ( 6000 * ) M3M4_PR
      NEW met1 TAPER ( 4000 6000 ) L1M1_PR ;
    - clock_rib_0_clock ( clock_rib_0 X ) ( u_flop CLK ) + USE CLOCK
      + ROUTED met3 ( 7000 30500 ) ( 80000 * ) M2M3_PR ( * 31000 )
      NEW met1 ( 80000 31000 ) RECT ( -100 -100 100 100 ) ;
    - din ( PIN din ) ( u_flop D ) + USE SIGNAL
      + ROUTED met2 ( 0 50000 ) ( 80000 * ) ;
END NETS
END DESIGN
