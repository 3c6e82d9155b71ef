VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - clkbuf_leaf_0_clock_column sg13g2_buf_8 + PLACED ( 2000 3780 ) N ;
    - u_control.lane_shift\[0\]$_DFFE_PN0P_ sg13g2_dfrbp_1 + PLACED ( 10000 3780 ) N ;
    - u_control.lane_shift\[1\]$_DFFE_PN0P_ sg13g2_dfrbp_1 + PLACED ( 20000 3780 ) N ;
    - u_control._10_ sg13g2_mux2_1 + PLACED ( 30000 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET clock_column + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - clock_column ( PIN core_clk ) ( clkbuf_leaf_0_clock_column A ) ;
    - clock_leaf ( clkbuf_leaf_0_clock_column X ) ( u_control.lane_shift\[0\]$_DFFE_PN0P_ CLK ) ( u_control.lane_shift\[1\]$_DFFE_PN0P_ CLK ) ;
    - shift_next ( u_control._10_ X ) ( u_control.lane_shift\[0\]$_DFFE_PN0P_ D ) ;
END NETS
END DESIGN
