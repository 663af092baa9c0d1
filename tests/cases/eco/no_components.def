VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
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
