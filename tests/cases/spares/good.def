VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 300000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 1208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 1208 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 1208 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 1208 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 1208 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 1208 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 1208 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 1208 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 1208 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 1208 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
    - u_table RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 160000 150000 ) N ;
    - ctb0 sg13g2_buf_4 + PLACED ( 150240 11340 ) FS ;
    - ctb1 sg13g2_buf_4 + PLACED ( 160320 11340 ) FS ;
    - ctb2 sg13g2_buf_4 + PLACED ( 170400 11340 ) FS ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 180480 11340 ) FS ;
    - r0 sg13g2_sdfrbp_1 + PLACED ( 60000 26460 ) FS ;
    - r1 sg13g2_sdfrbp_1 + PLACED ( 80160 30240 ) N ;
    - r2 sg13g2_sdfrbp_1 + PLACED ( 100320 34020 ) FS ;
    - r3 sg13g2_sdfrbp_1 + PLACED ( 340320 26460 ) FS ;
    - r4 sg13g2_sdfrbp_1 + PLACED ( 440160 30240 ) N ;
    - r5 sg13g2_sdfrbp_1 + PLACED ( 460320 41580 ) FS ;
    - spare_a_nand2_0 sg13g2_nand2_1 + FIXED ( 20160 18900 ) FS ;
    - spare_a_flop_0 sg13g2_sdfrbp_1 + FIXED ( 22080 18900 ) FS ;
    - spare_a_diode_0 sg13g2_antennanp + FIXED ( 40320 18900 ) FS ;
    - spare_a_tielo_0 sg13g2_tielo + FIXED ( 41760 18900 ) FS ;
    - spare_a_tielo_1 sg13g2_tielo + FIXED ( 43680 18900 ) FS ;
    - spare_a_tiehi_0 sg13g2_tiehi + FIXED ( 45600 18900 ) FS ;
    - spare_b_nand2_0 sg13g2_nand2_1 + FIXED ( 380160 18900 ) FS ;
    - spare_b_flop_0 sg13g2_sdfrbp_1 + FIXED ( 382080 18900 ) FS ;
    - spare_b_diode_0 sg13g2_antennanp + FIXED ( 400320 18900 ) FS ;
    - spare_b_tielo_0 sg13g2_tielo + FIXED ( 401760 18900 ) FS ;
    - spare_b_tielo_1 sg13g2_tielo + FIXED ( 403680 18900 ) FS ;
    - spare_b_tiehi_0 sg13g2_tiehi + FIXED ( 405600 18900 ) FS ;
    - u_ring.u_revision.u_value_0 sg13g2_tiehi + FIXED ( 200160 37800 ) N ;
    - u_ring.u_revision.u_other_0 sg13g2_tielo + FIXED ( 202080 37800 ) N ;
    - ident_load sg13g2_inv_1 + PLACED ( 210240 37800 ) N ;
    - r5_data sg13g2_inv_1 + PLACED ( 470400 45360 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 150000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 160000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 170000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -4000 -4870 ) ( 4000 4870 )
        + FIXED ( 250000 30000 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 150000 140000 ) ( 590000 296970 ) ;
    - PLACEMENT + SOFT RECT ( 290000 60000 ) ( 300000 140000 ) ;
END BLOCKAGES
NETS 15 ;
    - clk ( PIN clk ) ( ctb0 A ) ( ctb2 A ) ( u_gate CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( ctb1 A ) + USE CLOCK ;
    - leaf0 ( ctb0 X ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( spare_a_flop_0 CLK ) ( u_table A_CLK ) + USE CLOCK ;
    - leaf1 ( ctb1 X ) ( r3 CLK ) ( r4 CLK ) ( r5 CLK ) ( spare_b_flop_0 CLK ) + USE CLOCK ;
    - leaf2 ( ctb2 X ) ( u_table B_CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( r0 RESET_B ) ( r1 RESET_B ) ( r2 RESET_B ) ( r3 RESET_B ) ( r4 RESET_B ) ( r5 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( r0 SCE ) ( r1 SCE ) ( r2 SCE ) ( r3 SCE ) ( r4 SCE ) ( r5 SCE ) + USE SIGNAL ;
    - spare_a_tie_low_0 ( spare_a_tielo_0 L_LO ) ( spare_a_nand2_0 A ) ( spare_a_nand2_0 B ) + USE SIGNAL ;
    - spare_a_tie_low_1 ( spare_a_tielo_1 L_LO ) ( spare_a_flop_0 D ) ( spare_a_flop_0 SCD ) ( spare_a_flop_0 SCE ) + USE SIGNAL ;
    - spare_a_tie_high_0 ( spare_a_tiehi_0 L_HI ) ( spare_a_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_b_tie_low_0 ( spare_b_tielo_0 L_LO ) ( spare_b_nand2_0 A ) ( spare_b_nand2_0 B ) + USE SIGNAL ;
    - spare_b_tie_low_1 ( spare_b_tielo_1 L_LO ) ( spare_b_flop_0 D ) ( spare_b_flop_0 SCD ) ( spare_b_flop_0 SCE ) + USE SIGNAL ;
    - spare_b_tie_high_0 ( spare_b_tiehi_0 L_HI ) ( spare_b_flop_0 RESET_B ) + USE SIGNAL ;
    - ident_4 ( u_ring.u_revision.u_value_0 L_HI ) ( ident_load A ) + USE SIGNAL ;
    - r5_d ( r5_data Y ) ( r5 D ) + USE SIGNAL ;
END NETS
END DESIGN
