# Clocks, interfaces and crossings of mvr, for the periods and mode that the mode's file sets

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name vid_clk -period $vid_period [get_ports vid_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Setup uncertainty is 3% of each period, rounded up to the picosecond.
foreach clock {core_clk vid_clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {ceil($period * 30.0 - 1e-6) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test control
# Functional mode holds test_mode low, and shift mode high, so that the resets bypass their synchronizers.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports test_mode]
# scan_en is low in functional mode and high in shift mode, where every flip-flop takes its scan input.
set_case_analysis $test_level [get_ports scan_en]

# Neighbouring drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set vid [at_mean_arrival vid_clk]
set ring [at_mean_arrival ring_clk]

# Layer input from the stream decoder
set layer_inputs [get_ports {layer_valid layer_sof layer_eol layer_data[*]}]
set_input_delay {*}$vid -max 6.0 $layer_inputs
set_input_delay {*}$vid -min 0.0 $layer_inputs

# View streams to the panel interleaver
set view_outputs [get_ports {view_valid[*] view_sof[*] view_eol[*] view_reverse[*] view_data[*]}]
set_output_delay {*}$core -max 3.5 $view_outputs
set_output_delay {*}$core -min 0.0 $view_outputs
set_input_delay {*}$core -max 4.3 [get_ports {view_ready[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {view_ready[*]}]

# Control ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan ports
# Chain 0 is on the ring clock, chain 1 on the video clock and chains 2 to 7 on the core clock. Each scan port
# has a quarter of its chain clock's period outside the block, which is 10 ns in shift mode.
set chain_clocks {ring_clk vid_clk core_clk core_clk core_clk core_clk core_clk core_clk}
set references [dict create core_clk $core vid_clk $vid ring_clk $ring]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[dict get $references $clock] -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[dict get $references $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $references $clock] -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[dict get $references $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach clock {ring_clk vid_clk core_clk} {
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[dict get $references $clock] -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}[dict get $references $clock] -min 0.0 -add_delay [get_ports scan_en]
}

# Resets
# Each reset is asserted asynchronously and released through a synchronizer, so its input is bounded by its
# own clock's period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
# As core_rst_n, against the video clock.
set_max_delay -ignore_clock_latency -from [get_ports vid_rst_n] $vid_period
set_false_path -hold -from [get_ports vid_rst_n]
# As core_rst_n, against the ring clock.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings
# The three clocks are asynchronous, and every crossing goes through a synchronizer or a handshake built from one.
# Each direction is bounded by the shorter of its two periods and has no hold check.
set core_vid [expr {min($core_period, $vid_period)}]
set core_ring [expr {min($core_period, $ring_period)}]
set vid_ring [expr {min($vid_period, $ring_period)}]

# Line request with its flags, and video idle, video to core
set_max_delay -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks core_clk] $core_vid
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]
# Buffer in use, core to video
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vid_clk] $core_vid
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]
# Lane settings and table writes, ring to core
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_ring
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Load request, acknowledges and counters, core to ring
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Video idle, video to ring
set_max_delay -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks ring_clk] $vid_ring
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks ring_clk]
