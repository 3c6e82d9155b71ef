# Placed setup slack of the paths that the lane count stretches: the E2 stream registers to each lane, and each
# lane's room flag to the line reader, at the slow corner with the placement's parasitic estimate

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $env(TRIAL_DB)
read_sdc $env(MODE_SDC)
source $env(PLATFORM_RC)
estimate_parasitics -placement

proc lane_of {name} {
    if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        return $lane
    }
    return column
}

# E2 stream registers to the lanes' E3 registers
set worst [dict create]
set paths [find_timing_paths -from [get_cells u_reader.stream_*] -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1]
foreach path $paths {
    set lane [lane_of [get_full_name [$path pin]]]
    if {$lane eq "column"} {
        continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $lane] || $slack < [lindex [dict get $worst $lane] 0]} {
        dict set worst $lane [list $slack [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
}
puts "trial paths: E2 stream registers, [llength $paths] endpoints"
foreach lane [lsort [dict keys $worst]] {
    lassign [dict get $worst $lane] slack from to
    puts [format "  lane %-6s worst %7.3f ns  %s to %s" $lane $slack $from $to]
}

# Room flags to the reader
set flags {}
foreach cell [get_cells *] {
    if {[string match "g_lane*.u_compositor.room*" [get_full_name $cell]]} {
        lappend flags $cell
    }
}
if {[llength $flags] == 0} {
    error "trial paths: no room registers in the netlist"
}
puts "trial paths: room gather, [llength $flags] registers"
foreach flag $flags {
    set path [lindex [find_timing_paths -from $flag -path_delay max -group_path_count 1] 0]
    puts [format "  lane %-6s worst %7.3f ns  %s to %s" [lane_of [get_full_name $flag]] [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
