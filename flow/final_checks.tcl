# Checks of a finished layout, its database, DEF and netlist, and the stage's report. The final stages source it
# with $build and $stage set.

detailed_route -check_only -output_drc $build/reports/${stage}_drc.rpt
set handle [open $build/reports/${stage}_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $build/reports/${stage}_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v

extract_parasitics -ext_model_file $env(PLATFORM_RCX) -for_timing
set stage_figures [list "router violations $violations" "wiring faults $wiring_faults" "antenna violations $antennas"]
source [file join [file dirname [info script]] stage_report.tcl]
