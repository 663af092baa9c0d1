VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164220 119680 ) ;
ROW ROW_0 unithd 5520 5440 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5520 32640 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5520 35360 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5520 38080 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5520 40800 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5520 43520 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 5520 46240 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 5520 48960 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 5520 51680 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 5520 54400 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 5520 57120 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 5520 59840 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 5520 62560 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 5520 65280 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 5520 68000 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 5520 70720 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 5520 73440 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 5520 76160 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 5520 78880 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 5520 81600 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 5520 84320 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 5520 87040 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 5520 89760 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 5520 92480 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 5520 95200 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 5520 97920 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 5520 100640 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 5520 103360 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 5520 106080 FS DO 333 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 5520 108800 N DO 333 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 5520 111520 FS DO 333 BY 1 STEP 460 0 ;
COMPONENTS 111 ;
    - TAP_TAPCELL_ROW_0_0 case_tap + SOURCE DIST + FIXED ( 5520 5440 ) N ;
    - TAP_TAPCELL_ROW_1_0 case_tap + SOURCE DIST + FIXED ( 5520 8160 ) N ;
    - TAP_TAPCELL_ROW_2_0 case_tap + SOURCE DIST + FIXED ( 5520 10880 ) N ;
    - TAP_TAPCELL_ROW_3_0 case_tap + SOURCE DIST + FIXED ( 5520 13600 ) N ;
    - TAP_TAPCELL_ROW_4_0 case_tap + SOURCE DIST + FIXED ( 5520 16320 ) N ;
    - TAP_TAPCELL_ROW_5_0 case_tap + SOURCE DIST + FIXED ( 5520 19040 ) N ;
    - TAP_TAPCELL_ROW_6_0 case_tap + SOURCE DIST + FIXED ( 5520 21760 ) N ;
    - TAP_TAPCELL_ROW_7_0 case_tap + SOURCE DIST + FIXED ( 5520 24480 ) N ;
    - TAP_TAPCELL_ROW_8_0 case_tap + SOURCE DIST + FIXED ( 5520 27200 ) N ;
    - TAP_TAPCELL_ROW_9_0 case_tap + SOURCE DIST + FIXED ( 5520 29920 ) N ;
    - TAP_TAPCELL_ROW_10_0 case_tap + SOURCE DIST + FIXED ( 5520 32640 ) N ;
    - TAP_TAPCELL_ROW_11_0 case_tap + SOURCE DIST + FIXED ( 5520 35360 ) N ;
    - TAP_TAPCELL_ROW_12_0 case_tap + SOURCE DIST + FIXED ( 5520 38080 ) N ;
    - TAP_TAPCELL_ROW_13_0 case_tap + SOURCE DIST + FIXED ( 5520 40800 ) N ;
    - TAP_TAPCELL_ROW_14_0 case_tap + SOURCE DIST + FIXED ( 5520 43520 ) N ;
    - TAP_TAPCELL_ROW_15_0 case_tap + SOURCE DIST + FIXED ( 5520 46240 ) N ;
    - TAP_TAPCELL_ROW_16_0 case_tap + SOURCE DIST + FIXED ( 5520 48960 ) N ;
    - TAP_TAPCELL_ROW_17_0 case_tap + SOURCE DIST + FIXED ( 5520 51680 ) N ;
    - TAP_TAPCELL_ROW_18_0 case_tap + SOURCE DIST + FIXED ( 5520 54400 ) N ;
    - TAP_TAPCELL_ROW_19_0 case_tap + SOURCE DIST + FIXED ( 5520 57120 ) N ;
    - TAP_TAPCELL_ROW_20_0 case_tap + SOURCE DIST + FIXED ( 5520 59840 ) N ;
    - TAP_TAPCELL_ROW_21_0 case_tap + SOURCE DIST + FIXED ( 5520 62560 ) N ;
    - TAP_TAPCELL_ROW_22_0 case_tap + SOURCE DIST + FIXED ( 5520 65280 ) N ;
    - TAP_TAPCELL_ROW_23_0 case_tap + SOURCE DIST + FIXED ( 5520 68000 ) N ;
    - TAP_TAPCELL_ROW_24_0 case_tap + SOURCE DIST + FIXED ( 5520 70720 ) N ;
    - TAP_TAPCELL_ROW_25_0 case_tap + SOURCE DIST + FIXED ( 5520 73440 ) N ;
    - TAP_TAPCELL_ROW_26_0 case_tap + SOURCE DIST + FIXED ( 5520 76160 ) N ;
    - TAP_TAPCELL_ROW_27_0 case_tap + SOURCE DIST + FIXED ( 5520 78880 ) N ;
    - TAP_TAPCELL_ROW_28_0 case_tap + SOURCE DIST + FIXED ( 5520 81600 ) N ;
    - TAP_TAPCELL_ROW_29_0 case_tap + SOURCE DIST + FIXED ( 5520 84320 ) N ;
    - TAP_TAPCELL_ROW_30_0 case_tap + SOURCE DIST + FIXED ( 5520 87040 ) N ;
    - TAP_TAPCELL_ROW_31_0 case_tap + SOURCE DIST + FIXED ( 5520 89760 ) N ;
    - TAP_TAPCELL_ROW_32_0 case_tap + SOURCE DIST + FIXED ( 5520 92480 ) N ;
    - TAP_TAPCELL_ROW_33_0 case_tap + SOURCE DIST + FIXED ( 5520 95200 ) N ;
    - TAP_TAPCELL_ROW_34_0 case_tap + SOURCE DIST + FIXED ( 5520 97920 ) N ;
    - TAP_TAPCELL_ROW_35_0 case_tap + SOURCE DIST + FIXED ( 5520 100640 ) N ;
    - TAP_TAPCELL_ROW_36_0 case_tap + SOURCE DIST + FIXED ( 5520 103360 ) N ;
    - TAP_TAPCELL_ROW_37_0 case_tap + SOURCE DIST + FIXED ( 5520 106080 ) N ;
    - TAP_TAPCELL_ROW_38_0 case_tap + SOURCE DIST + FIXED ( 5520 108800 ) N ;
    - TAP_TAPCELL_ROW_39_0 case_tap + SOURCE DIST + FIXED ( 5520 111520 ) N ;
    - u_core.g_channel\[0\].u_channel.logic_0 case_logic + PLACED ( 29900 5440 ) N ;
    - u_core.g_channel\[0\].u_channel.logic_1 case_logic + PLACED ( 48760 5440 ) N ;
    - u_core.g_channel\[0\].u_channel.logic_2 case_logic + PLACED ( 67620 5440 ) N ;
    - u_core.g_channel\[0\].u_channel.logic_3 case_logic + PLACED ( 29900 8160 ) FS ;
    - u_core.g_channel\[0\].u_channel.logic_4 case_logic + PLACED ( 48760 8160 ) FS ;
    - u_core.g_channel\[0\].u_channel.logic_5 case_logic + PLACED ( 67620 8160 ) FS ;
    - u_core.g_channel\[0\].u_channel.logic_6 case_logic + PLACED ( 29900 10880 ) N ;
    - u_core.g_channel\[0\].u_channel.logic_7 case_logic + PLACED ( 48760 10880 ) N ;
    - u_core.g_channel\[0\].u_channel.state_q\[0\] case_scan_flop + PLACED ( 67620 10880 ) N ;
    - u_core.g_channel\[0\].u_channel.state_q\[1\] case_scan_flop + PLACED ( 80040 10880 ) N ;
    - u_core.g_channel\[0\].u_channel.u_sram.u_macro case_sram + FIXED ( 29900 24700 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_0 case_logic + PLACED ( 93700 5440 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_1 case_logic + PLACED ( 112560 5440 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_2 case_logic + PLACED ( 131420 5440 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_3 case_logic + PLACED ( 93700 8160 ) FS ;
    - u_core.g_channel\[1\].u_channel.logic_4 case_logic + PLACED ( 112560 8160 ) FS ;
    - u_core.g_channel\[1\].u_channel.logic_5 case_logic + PLACED ( 131420 8160 ) FS ;
    - u_core.g_channel\[1\].u_channel.logic_6 case_logic + PLACED ( 93700 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_7 case_logic + PLACED ( 112560 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.state_q\[0\] case_scan_flop + PLACED ( 131420 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.state_q\[1\] case_scan_flop + PLACED ( 143840 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.u_sram.u_macro case_sram + FIXED ( 93700 24700 ) N ;
    - u_core.g_channel\[2\].u_channel.logic_0 case_logic + PLACED ( 29900 51680 ) FS ;
    - u_core.g_channel\[2\].u_channel.logic_1 case_logic + PLACED ( 48760 51680 ) FS ;
    - u_core.g_channel\[2\].u_channel.logic_2 case_logic + PLACED ( 67620 51680 ) FS ;
    - u_core.g_channel\[2\].u_channel.logic_3 case_logic + PLACED ( 29900 54400 ) N ;
    - u_core.g_channel\[2\].u_channel.logic_4 case_logic + PLACED ( 48760 54400 ) N ;
    - u_core.g_channel\[2\].u_channel.logic_5 case_logic + PLACED ( 67620 54400 ) N ;
    - u_core.g_channel\[2\].u_channel.logic_6 case_logic + PLACED ( 29900 57120 ) FS ;
    - u_core.g_channel\[2\].u_channel.logic_7 case_logic + PLACED ( 48760 57120 ) FS ;
    - u_core.g_channel\[2\].u_channel.state_q\[0\] case_scan_flop + PLACED ( 67620 57120 ) FS ;
    - u_core.g_channel\[2\].u_channel.state_q\[1\] case_scan_flop + PLACED ( 80040 57120 ) FS ;
    - u_core.g_channel\[2\].u_channel.u_sram.u_macro case_sram + FIXED ( 29900 71620 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_0 case_logic + PLACED ( 93700 51680 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_1 case_logic + PLACED ( 112560 51680 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_2 case_logic + PLACED ( 131420 51680 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_3 case_logic + PLACED ( 93700 54400 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_4 case_logic + PLACED ( 112560 54400 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_5 case_logic + PLACED ( 131420 54400 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_6 case_logic + PLACED ( 93700 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_7 case_logic + PLACED ( 112560 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.state_q\[0\] case_scan_flop + PLACED ( 131420 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.state_q\[1\] case_scan_flop + PLACED ( 143840 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.u_sram.u_macro case_sram + FIXED ( 93700 71620 ) N ;
    - u_core.u_regfile.logic_0 case_logic + PLACED ( 5980 8160 ) FS ;
    - u_core.u_regfile.logic_1 case_logic + PLACED ( 5980 10880 ) N ;
    - u_core.u_regfile.logic_2 case_logic + PLACED ( 5980 13600 ) FS ;
    - u_core.u_regfile.logic_3 case_logic + PLACED ( 5980 16320 ) N ;
    - u_core.u_regfile.logic_4 case_logic + PLACED ( 5980 19040 ) FS ;
    - u_core.u_regfile.logic_5 case_logic + PLACED ( 5980 21760 ) N ;
    - u_core.u_regfile.logic_6 case_logic + PLACED ( 5980 24480 ) FS ;
    - u_core.u_regfile.logic_7 case_logic + PLACED ( 5980 27200 ) N ;
    - u_core.u_regfile.logic_8 case_logic + PLACED ( 5980 29920 ) FS ;
    - u_core.u_regfile.logic_9 case_logic + PLACED ( 5980 32640 ) N ;
    - u_core.u_regfile.logic_10 case_logic + PLACED ( 5980 35360 ) FS ;
    - u_core.u_regfile.logic_11 case_logic + PLACED ( 5980 38080 ) N ;
    - u_core.u_regfile.word_q\[0\] case_scan_flop + PLACED ( 5980 40800 ) FS ;
    - u_core.u_regfile.word_q\[1\] case_scan_flop + PLACED ( 5980 43520 ) N ;
    - u_core.u_reset_sync.stage1 case_scan_flop + PLACED ( 5980 46240 ) FS ;
    - u_core.u_reset_sync.stage2 case_scan_flop + PLACED ( 5980 48960 ) N ;
    - u_core.u_stream.logic_0 case_logic + PLACED ( 31900 97920 ) N ;
    - u_core.u_stream.logic_1 case_logic + PLACED ( 50760 97920 ) N ;
    - u_core.u_stream.logic_2 case_logic + PLACED ( 69620 97920 ) N ;
    - u_core.u_stream.logic_3 case_logic + PLACED ( 88480 97920 ) N ;
    - u_core.u_stream.logic_4 case_logic + PLACED ( 107340 97920 ) N ;
    - u_core.u_stream.word_q\[0\] case_scan_flop + PLACED ( 126200 97920 ) N ;
    - u_core.u_stream.word_q\[1\] case_scan_flop + PLACED ( 138620 97920 ) N ;
    - u_core.glue_0 case_logic + PLACED ( 5980 51680 ) FS ;
    - u_core.glue_1 case_logic + PLACED ( 5980 54400 ) N ;
    - rebuffer1 case_logic + SOURCE TIMING + PLACED ( 5980 57120 ) FS ;
    - wire2 case_logic + SOURCE TIMING + PLACED ( 69900 10880 ) N ;
END COMPONENTS
PINS 20 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 35440 ) N ;
    - smp_i\[0\] + NET smp_i\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 45440 ) N ;
    - dump_valid + NET dump_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 65520 119280 ) N ;
    - dump_data\[0\] + NET dump_data\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 75520 119280 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 23520 400 ) N ;
    - apb_prdata\[0\] + NET apb_prdata\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 28520 400 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 40440 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 45440 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 50440 ) N ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 55440 ) N ;
    - scan_in\[2\] + NET scan_in\[2\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 60440 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 65440 ) N ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 70440 ) N ;
    - scan_out\[2\] + NET scan_out\[2\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 163820 75440 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 6520 400 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 8520 400 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 10520 400 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -150 -400 ) ( 150 400 )
        + PLACED ( 12520 400 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 81900 22700 ) ( 91700 50700 ) ;
    - PLACEMENT + SOFT RECT ( 145700 22700 ) ( 158700 50700 ) ;
    - PLACEMENT + SOFT RECT ( 81900 69620 ) ( 91700 97620 ) ;
    - PLACEMENT + SOFT RECT ( 145700 69620 ) ( 158700 97620 ) ;
END BLOCKAGES
NETS 53 ;
    - u_core.g_channel\[0\].u_channel.n0 ( u_core.g_channel\[0\].u_channel.logic_0 X ) ( u_core.g_channel\[0\].u_channel.logic_1 A ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.n1 ( u_core.g_channel\[0\].u_channel.logic_1 X ) ( u_core.g_channel\[0\].u_channel.logic_2 A ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.n2 ( u_core.g_channel\[0\].u_channel.logic_2 X ) ( u_core.g_channel\[0\].u_channel.logic_3 A ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.n3 ( u_core.g_channel\[0\].u_channel.logic_3 X ) ( u_core.g_channel\[0\].u_channel.logic_4 A ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.n4 ( u_core.g_channel\[0\].u_channel.logic_4 X ) ( u_core.g_channel\[0\].u_channel.logic_5 A ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.n5 ( u_core.g_channel\[0\].u_channel.logic_5 X ) ( u_core.g_channel\[0\].u_channel.logic_6 A ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.rdata ( u_core.g_channel\[0\].u_channel.u_sram.u_macro dout0 ) ( u_core.g_channel\[0\].u_channel.state_q\[0\] D ) + USE SIGNAL ;
    - u_core.g_channel\[0\].u_channel.state ( u_core.g_channel\[0\].u_channel.state_q\[0\] Q ) ( u_core.g_channel\[0\].u_channel.state_q\[1\] D ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.n0 ( u_core.g_channel\[1\].u_channel.logic_0 X ) ( u_core.g_channel\[1\].u_channel.logic_1 A ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.n1 ( u_core.g_channel\[1\].u_channel.logic_1 X ) ( u_core.g_channel\[1\].u_channel.logic_2 A ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.n2 ( u_core.g_channel\[1\].u_channel.logic_2 X ) ( u_core.g_channel\[1\].u_channel.logic_3 A ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.n3 ( u_core.g_channel\[1\].u_channel.logic_3 X ) ( u_core.g_channel\[1\].u_channel.logic_4 A ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.n4 ( u_core.g_channel\[1\].u_channel.logic_4 X ) ( u_core.g_channel\[1\].u_channel.logic_5 A ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.n5 ( u_core.g_channel\[1\].u_channel.logic_5 X ) ( u_core.g_channel\[1\].u_channel.logic_6 A ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.rdata ( u_core.g_channel\[1\].u_channel.u_sram.u_macro dout0 ) ( u_core.g_channel\[1\].u_channel.state_q\[0\] D ) + USE SIGNAL ;
    - u_core.g_channel\[1\].u_channel.state ( u_core.g_channel\[1\].u_channel.state_q\[0\] Q ) ( u_core.g_channel\[1\].u_channel.state_q\[1\] D ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.n0 ( u_core.g_channel\[2\].u_channel.logic_0 X ) ( u_core.g_channel\[2\].u_channel.logic_1 A ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.n1 ( u_core.g_channel\[2\].u_channel.logic_1 X ) ( u_core.g_channel\[2\].u_channel.logic_2 A ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.n2 ( u_core.g_channel\[2\].u_channel.logic_2 X ) ( u_core.g_channel\[2\].u_channel.logic_3 A ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.n3 ( u_core.g_channel\[2\].u_channel.logic_3 X ) ( u_core.g_channel\[2\].u_channel.logic_4 A ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.n4 ( u_core.g_channel\[2\].u_channel.logic_4 X ) ( u_core.g_channel\[2\].u_channel.logic_5 A ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.n5 ( u_core.g_channel\[2\].u_channel.logic_5 X ) ( u_core.g_channel\[2\].u_channel.logic_6 A ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.rdata ( u_core.g_channel\[2\].u_channel.u_sram.u_macro dout0 ) ( u_core.g_channel\[2\].u_channel.state_q\[0\] D ) + USE SIGNAL ;
    - u_core.g_channel\[2\].u_channel.state ( u_core.g_channel\[2\].u_channel.state_q\[0\] Q ) ( u_core.g_channel\[2\].u_channel.state_q\[1\] D ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.n0 ( u_core.g_channel\[3\].u_channel.logic_0 X ) ( u_core.g_channel\[3\].u_channel.logic_1 A ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.n1 ( u_core.g_channel\[3\].u_channel.logic_1 X ) ( u_core.g_channel\[3\].u_channel.logic_2 A ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.n2 ( u_core.g_channel\[3\].u_channel.logic_2 X ) ( u_core.g_channel\[3\].u_channel.logic_3 A ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.n3 ( u_core.g_channel\[3\].u_channel.logic_3 X ) ( u_core.g_channel\[3\].u_channel.logic_4 A ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.n4 ( u_core.g_channel\[3\].u_channel.logic_4 X ) ( u_core.g_channel\[3\].u_channel.logic_5 A ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.n5 ( u_core.g_channel\[3\].u_channel.logic_5 X ) ( u_core.g_channel\[3\].u_channel.logic_6 A ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.rdata ( u_core.g_channel\[3\].u_channel.u_sram.u_macro dout0 ) ( u_core.g_channel\[3\].u_channel.state_q\[0\] D ) + USE SIGNAL ;
    - u_core.g_channel\[3\].u_channel.state ( u_core.g_channel\[3\].u_channel.state_q\[0\] Q ) ( u_core.g_channel\[3\].u_channel.state_q\[1\] D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_core.u_reset_sync.stage1 CLK ) ( u_core.u_reset_sync.stage2 CLK ) ( u_core.g_channel\[0\].u_channel.state_q\[0\] CLK ) ( u_core.g_channel\[0\].u_channel.state_q\[1\] CLK ) ( u_core.g_channel\[1\].u_channel.state_q\[0\] CLK ) ( u_core.g_channel\[1\].u_channel.state_q\[1\] CLK ) ( u_core.g_channel\[2\].u_channel.state_q\[0\] CLK ) ( u_core.g_channel\[2\].u_channel.state_q\[1\] CLK ) ( u_core.g_channel\[3\].u_channel.state_q\[0\] CLK ) ( u_core.g_channel\[3\].u_channel.state_q\[1\] CLK ) ( u_core.u_stream.word_q\[0\] CLK ) ( u_core.u_stream.word_q\[1\] CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_core.u_regfile.word_q\[0\] CLK ) ( u_core.u_regfile.word_q\[1\] CLK ) + USE SIGNAL ;
    - u_core.record_data\[0\] ( u_core.g_channel\[0\].u_channel.logic_7 X ) ( u_core.u_stream.logic_0 A ) + USE SIGNAL ;
    - u_core.record_data\[1\] ( u_core.g_channel\[1\].u_channel.logic_7 X ) ( u_core.u_stream.logic_1 A ) + USE SIGNAL ;
    - u_core.reg_rdata\[0\] ( u_core.g_channel\[2\].u_channel.logic_7 X ) ( u_core.u_regfile.logic_0 A ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( u_core.g_channel\[0\].u_channel.logic_0 A ) ( u_core.g_channel\[1\].u_channel.logic_0 A ) ( u_core.g_channel\[2\].u_channel.logic_0 A ) ( u_core.g_channel\[3\].u_channel.logic_0 A ) + USE SIGNAL ;
    - dump_valid ( PIN dump_valid ) ( u_core.u_stream.logic_4 X ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core.u_reset_sync.stage1 D ) + USE SIGNAL ;
    - u_core.u_reset_sync.stage1_q ( u_core.u_reset_sync.stage1 Q ) ( u_core.u_reset_sync.stage2 D ) + USE SIGNAL ;
    - u_core.core_rst ( u_core.u_reset_sync.stage2 Q ) ( u_core.glue_0 A ) + USE SIGNAL ;
    - u_core.u_regfile.n0 ( u_core.u_regfile.logic_0 X ) ( u_core.u_regfile.logic_1 A ) + USE SIGNAL ;
    - u_core.u_regfile.n1 ( u_core.u_regfile.logic_1 X ) ( u_core.u_regfile.logic_2 A ) + USE SIGNAL ;
    - u_core.u_regfile.n2 ( u_core.u_regfile.logic_2 X ) ( u_core.u_regfile.logic_3 A ) + USE SIGNAL ;
    - u_core.u_regfile.n3 ( u_core.u_regfile.logic_3 X ) ( u_core.u_regfile.logic_4 A ) + USE SIGNAL ;
    - u_core.u_regfile.n4 ( u_core.u_regfile.logic_4 X ) ( u_core.u_regfile.logic_5 A ) + USE SIGNAL ;
    - u_core.u_regfile.n5 ( u_core.u_regfile.logic_5 X ) ( u_core.u_regfile.logic_6 A ) + USE SIGNAL ;
    - u_core.u_regfile.n6 ( u_core.u_regfile.logic_6 X ) ( u_core.u_regfile.logic_7 A ) + USE SIGNAL ;
    - u_core.u_regfile.n7 ( u_core.u_regfile.logic_7 X ) ( u_core.u_regfile.logic_8 A ) + USE SIGNAL ;
    - u_core.u_regfile.n8 ( u_core.u_regfile.logic_8 X ) ( u_core.u_regfile.logic_9 A ) + USE SIGNAL ;
    - u_core.u_regfile.n9 ( u_core.u_regfile.logic_9 X ) ( u_core.u_regfile.logic_10 A ) + USE SIGNAL ;
    - u_core.u_regfile.n10 ( u_core.u_regfile.logic_10 X ) ( u_core.u_regfile.logic_11 A ) + USE SIGNAL ;
END NETS
END DESIGN
