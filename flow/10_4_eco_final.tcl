# Fill, supply connections, final checks and the views of the changed layout

source [file join [file dirname [info script]] setup.tcl]
read_db $env(ECO_BUILD)/10_3_eco_route.odb
source $env(PLATFORM_RC)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set reports $env(ECO_BUILD)/reports

# The same plain fill as the base's
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $reports/10_final_drc.rpt
set handle [open $reports/10_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $reports/10_final_antennas.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(ECO_BUILD)/10_final.odb
write_def $env(ECO_BUILD)/10_final.def
write_verilog $env(ECO_BUILD)/10_final.v

extract_parasitics -ext_model_file $env(PLATFORM_RCX) -for_timing
set build $env(ECO_BUILD)
set stage 10_final
set stage_figures [list "router violations $violations" "wiring faults $wiring_faults" "antenna violations $antennas"]
source [file join [file dirname [info script]] stage_report.tcl]
