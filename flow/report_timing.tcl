# Placed timing of one mode at one corner, with ideal clocks: setup at the slow corner, hold at the fast one

source [file join [file dirname [info script]] setup.tcl]
set mode $env(MODE)
set stage $env(STAGE)
set corner $env(CORNERS)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
read_db $build/$stage.odb
read_sdc $env(MODE_SDC)
source $env(PLATFORM_RC)
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set name $reports/${stage}_${mode}_$corner
report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $name.rpt

set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
set worst "none"
if {[llength $paths]} {
    set path [lindex $paths 0]
    set worst [format "%.3f ns, %s to %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
        [get_full_name [$path pin]]]
}
set summary [open $name.summary w]
puts $summary "$mode $corner [expr {$delay eq "max" ? "setup" : "hold"}]\
 wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]\
 tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]"
puts $summary "  worst: $worst"

# Utilization: standard cells and macros over the core
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
puts $summary "  utilization [format %.3f [expr {$area / ([$core dx] * double([$core dy]))}]]"
close $summary
