set "::so::activity(core_clk)" {2.3e+08 0.5}
set "::so::activity(u_control.lane_shift\[0\]\$_DFFE_PN0P_.CLK)" {2.3e+08 0.5}
set "::so::activity(u_control.lane_shift\[0\]\$_DFFE_PN0P_.Q)" {0 0}
set "::so::activity(u_control.lane_shift\[1\]\$_DFFE_PN0P_.CLK)" {2.3e+08 0.5}
set "::so::activity(u_control.lane_shift\[1\]\$_DFFE_PN0P_.Q)" {1e+07 0.5}
