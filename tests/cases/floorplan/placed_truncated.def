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
    - u_core.g_channel\[1\].u_channel.logic_0 case_logic + PLACED ( 94160 5440 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_1 case_logic + PLACED ( 113020 5440 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_2 case_logic + PLACED ( 131880 5440 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_3 case_logic + PLACED ( 94160 8160 ) FS ;
    - u_core.g_channel\[1\].u_channel.logic_4 case_logic + PLACED ( 113020 8160 ) FS ;
    - u_core.g_channel\[1\].u_channel.logic_5 case_logic + PLACED ( 131880 8160 ) FS ;
    - u_core.g_channel\[1\].u_channel.logic_6 case_logic + PLACED ( 94160 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.logic_7 case_logic + PLACED ( 113020 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.state_q\[0\] case_scan_flop + PLACED ( 131880 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.state_q\[1\] case_scan_flop + PLACED ( 144300 10880 ) N ;
    - u_core.g_channel\[1\].u_channel.u_sram.u_macro case_sram + FIXED ( 94160 24700 ) N ;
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
    - u_core.g_channel\[3\].u_channel.logic_0 case_logic + PLACED ( 94160 51680 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_1 case_logic + PLACED ( 113020 51680 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_2 case_logic + PLACED ( 131880 51680 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_3 case_logic + PLACED ( 94160 54400 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_4 case_logic + PLACED ( 113020 54400 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_5 case_logic + PLACED ( 131880 54400 ) N ;
    - u_core.g_channel\[3\].u_channel.logic_6 case_logic + PLACED ( 94160 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.logic_7 case_logic + PLACED ( 113020 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.state_q\[0\] case_scan_flop + PLACED ( 131880 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.state_q\[1\] case_scan_flop + PLACED ( 144300 57120 ) FS ;
    - u_core.g_channel\[3\].u_channel.u_sram.u_macro case_sram + FIXED ( 94160 71620 ) N ;
    - u_core.u_regfile.logic_0 case_logic + PLACED ( 5980 8160 ) FS ;
    - u_core.u_regfile.logic_1 case_logic + PLACED ( 5980 10880 ) N ;
    - u_core.u_regfile.logic_2 case_logic + PLACED ( 5980 13600 ) FS ;
