# Global routing, antenna repair and timing repair on the routes

source [file join [file dirname [info script]] setup.tcl]
read_db $build/6_clock_tree.odb
source $env(PLATFORM_RC)
source $build/floorplan.tcl
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_routing_layers -signal $routing_layers -clock $routing_layers

# Capacity: the cells' pins crowd Metal2, which slows detailed routing most, so the lower layers keep more room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/7_global_route_congestion.rpt

# Timing on the routes; setup reads worse here than after extraction.
estimate_parasitics -global_routing
global_route -start_incremental
if {$max_fanout < 8} {
    set_max_fanout $max_fanout [current_design]
}
# Sign-off's slow corner reads 12% more wire capacitance than the nominal rules used here.
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.1
# Detailed routing took up to 0.07 ns of hold from the SRAM inputs, which need 0.1 ns at sign-off. A build may
# give the SRAM inputs more, as hold uncertainty on the SRAM clock pins for this repair alone, so that the other
# endpoints get no more buffers.
if {[info exists env(FLOW_SRAM_HOLD_GUARD)]} {
    source [file join [file dirname [info script]] sram_hold_guard.tcl]
}
repair_timing -hold -hold_margin 0.17
read_sdc constraints/mvr_shift.sdc
if {[info exists env(FLOW_SRAM_HOLD_GUARD)]} {
    set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}
repair_timing -hold -hold_margin 0.17
read_sdc $env(FUNC_SDC)
if {[info exists env(FLOW_SRAM_HOLD_GUARD)]} {
    unset_clock_uncertainty -hold $sram_clock_pins
}
if {[info exists env(FLOW_SRAM_READ_BUFFER)]} {
    source [file join [file dirname [info script]] sram_read_buffers.tcl]
}
detailed_placement
global_connect
global_route -end_incremental

# Antennas, with diodes or jumpers
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
set antennas [check_antennas -report_file $build/reports/7_global_route_antennas.rpt]
check_placement -verbose

estimate_parasitics -global_routing
set stage 7_global_route
set stage_figures [list "antenna violations $antennas"]
source [file join [file dirname [info script]] stage_report.tcl]

write_db $build/7_global_route.odb
write_def $build/7_global_route.def
