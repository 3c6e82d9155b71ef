# Clock tree: the core clock's trunk by hand and trees below it, then timing repair in both modes

source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_detail_place.odb
read_sdc $env(FUNC_SDC)
source $env(PLATFORM_RC)
source $build/floorplan.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Port buffers: sign-off asks for one at every port that switches. The scan enable and test mode are held by case
# analysis, which buffer_ports leaves out, so they get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}
# Timing repair takes out buffers that gain no time, port buffers too, so these are kept as placed.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    }
}
detailed_placement

# Trunk, kept as built
source [file join [file dirname [info script]] clock_trunk.tcl]
foreach inst $trunk_cells {
    $inst setDoNotTouch 1
}

# Trees below the trunk and on the other two clocks. The fanout limit (the kit's 8, or less with a load in
# reserve) holds for clock nets too, and leaves take one register fewer, so that each has room for an SRAM clock pin.
clock_tree_synthesis -sink_clustering_size [expr {$max_fanout - 1}] -max_skew 0.3 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
source [file join [file dirname [info script]] clock_leaves.tcl]

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
estimate_parasitics -placement

# Setup, then hold in both modes. Hold gets 0.1 ns in hand, which the SRAM inputs need at sign-off.
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1
read_sdc constraints/mvr_shift.sdc
repair_timing -hold -hold_margin 0.1
read_sdc $env(FUNC_SDC)

if {[info exists env(FLOW_SRAM_READ_BUFFER)]} {
    source [file join [file dirname [info script]] sram_read_buffers.tcl]
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

set stage 6_clock_tree
source [file join [file dirname [info script]] stage_report.tcl]

write_db $build/6_clock_tree.odb
write_def $build/6_clock_tree.def
write_verilog $build/6_clock_tree.v
