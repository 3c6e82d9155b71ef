# The change's layout: checks and views, with nothing placed or routed again

source [file join [file dirname [info script]] setup.tcl]
read_def $env(METAL_ROUTED_DEF)
source $env(PLATFORM_RC)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set reports $env(METAL_REPORTS)
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/12_final_drc.rpt
set handle [open $reports/12_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $reports/12_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

set build $env(FLOW_BUILD)
write_db $build/12_final.odb
write_def $build/12_final.def
write_verilog $build/12_final.v

extract_parasitics -ext_model_file $env(PLATFORM_RCX) -for_timing
set stage 12_final
set stage_figures [list "router violations $violations" "wiring faults $wiring_faults" "antenna violations $antennas"]
source [file join [file dirname [info script]] stage_report.tcl]
