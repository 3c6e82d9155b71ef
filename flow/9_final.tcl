# Fill, supply connections, final checks and the database, DEF and netlist that sign-off reads

source [file join [file dirname [info script]] setup.tcl]
read_db $build/8_detail_route.odb
source $env(PLATFORM_RC)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)

# Plain fill only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks of the finished wiring
detailed_route -check_only -output_drc $build/reports/9_final_drc.rpt
set handle [open $build/reports/9_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $build/reports/9_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog $build/9_final.v

extract_parasitics -ext_model_file $env(PLATFORM_RCX) -for_timing
set stage 9_final
set stage_figures [list "router violations $violations" "wiring faults $wiring_faults" "antenna violations $antennas"]
source [file join [file dirname [info script]] stage_report.tcl]
