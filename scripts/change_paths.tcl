# Slack at the endpoints of a metal-only change, at one corner, with the flow's own extraction

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $env(CORNERS)
if {[llength $corner] != 1} {
    error "change paths: one corner a session, not '$corner'"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
read_db $env(CHANGE_DB)
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]
# Sign-off's 5% on-chip variation, so that the figures sit near its own
set_timing_derate -early 0.95
set_timing_derate -late 1.05
extract_parasitics -ext_model_file $env(RCX_RULES)

set out [open $env(CHANGE_PATHS) w]
puts $out "# [expr {$delay eq "max" ? "setup" : "hold"}] at $corner, $env(CHANGE_DB)"
foreach pattern $env(CHANGE_ENDPOINTS) {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "change paths: no pin matches $pattern"
    }
    set paths [find_timing_paths -from [all_registers -clock_pins] -to $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "change paths: no timed path ends at $pattern"
    }
    set path [lindex $paths 0]
    puts $out [format "%s %.3f from %s to %s" $pattern [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
foreach name $env(CHANGE_NETS) {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        puts $out "through $name: not in this layout"
        continue
    }
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        error "change paths: no timed path through $name"
    }
    set path [lindex $paths 0]
    puts $out [format "through %s %.3f from %s to %s" $name [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
close $out

# Paths from registers only: a port's budget is sign-off's to judge.
report_checks -from [all_registers -clock_pins] -to [get_pins $env(CHANGE_ENDPOINTS)] -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file rootname $env(CHANGE_PATHS)].rpt
