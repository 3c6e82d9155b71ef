VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2062 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 2062 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 10080 956340 N DO 2062 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - g_lane\[0\].u_lane.u_window_fg.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 500000 ) FS ;
    - g_lane\[0\].u_lane.u_background_window.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 500002 560000 ) N ;
    - u_writer.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 15120 ) N ;
    - u_writer.u_sync.meta$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 120000 15120 ) N ;
    - u_writer.count\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 140160 15120 ) N ;
    - u_writer.clock_buffer sg13g2_buf_4 + PLACED ( 160320 15120 ) N ;
END COMPONENTS
PINS 6 ;
    - vid_clk + NET vid_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -105 ) ( 360 105 )
        + PLACED ( 360 500000 ) E ;
    - view_valid[0] + NET view_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -105 ) ( 360 105 )
        + PLACED ( 360 600000 ) E ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -360 -105 ) ( 360 105 )
        + PLACED ( 500000 999640 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -360 ) ( 105 360 )
        + PLACED ( 400000 999640 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -360 ) ( 105 360 )
        + PLACED ( 410000 999640 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -360 ) ( 105 360 )
        + PLACED ( 420000 999640 ) S ;
END PINS
NETS 6 ;
    - vid_clk ( PIN vid_clk ) ( u_writer.clock_buffer A ) ;
    - clock_buffered ( u_writer.clock_buffer X ) ( u_writer.count\[0\]$_DFF_PN0_ CLK ) ( u_writer.count\[1\]$_DFF_PN0_ CLK ) ;
    - ring_clk ( PIN ring_clk ) ( u_writer.u_sync.meta$_DFF_PN0_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_writer.count\[0\]$_DFF_PN0_ SCD ) ;
    - link_0 ( u_writer.count\[0\]$_DFF_PN0_ Q ) ( u_writer.u_sync.meta$_DFF_PN0_ SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_writer.u_sync.meta$_DFF_PN0_ Q ) ;
END NETS
END DESIGN
