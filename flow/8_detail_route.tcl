# Detailed routing, checked by the router's own rules, and timing on the extracted wires

source [file join [file dirname [info script]] setup.tcl]
read_db $build/7_global_route.odb
source $env(PLATFORM_RC)
source $build/floorplan.tcl
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_routing_layers -signal $routing_layers -clock $routing_layers

lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/reports/8_detail_route_drc.rpt -verbose 1
set handle [open $build/reports/8_detail_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/8_detail_route_antennas.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/8_detail_route.odb
write_def $build/8_detail_route.def

extract_parasitics -ext_model_file $env(PLATFORM_RCX) -for_timing
set stage 8_detail_route
set stage_figures [list "router violations $violations" "antenna violations $antennas"]
source [file join [file dirname [info script]] stage_report.tcl]
