# ============================================================================
# kit.lef
# Layers, site and cells of the small floorplan case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE unithd
  SYMMETRY Y ;
  CLASS CORE ;
  SIZE 0.46 BY 2.72 ;
END unithd

LAYER li1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.46 0.34 ;
END li1

LAYER mcon
  TYPE CUT ;
END mcon

LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.34 ;
END met1

LAYER met2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.46 ;
END met2

LAYER met3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.68 ;
END met3

LAYER met4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.92 ;
END met4

LAYER met5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 3.4 ;
END met5

MACRO case_tap
  CLASS CORE WELLTAP ;
  SIZE 0.46 BY 2.72 ;
  SITE unithd ;
END case_tap

MACRO case_logic
  CLASS CORE ;
  SIZE 18.4 BY 2.72 ;
  SITE unithd ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END case_logic

MACRO case_flop
  CLASS CORE ;
  SIZE 7.36 BY 2.72 ;
  SITE unithd ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END case_flop

MACRO case_scan_flop
  CLASS CORE ;
  SIZE 11.96 BY 2.72 ;
  SITE unithd ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SCD
    DIRECTION INPUT ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END case_scan_flop

MACRO case_sram
  CLASS BLOCK ;
  SIZE 50.0 BY 24.0 ;
  PIN clk0
    DIRECTION INPUT ;
  END clk0
  PIN dout0
    DIRECTION OUTPUT ;
  END dout0
END case_sram

END LIBRARY
