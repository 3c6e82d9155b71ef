# Worst slack of each port group at one mode and corner, and the clock-to-output delay of its outputs, written as
# tab-separated lines: mode, corner, group, direction, check, slack, clock-to-output, port, register.

set port_groups {
    layer_*     input  {layer_*}
    view_ready  input  {view_ready*}
    view_*      output {view_valid* view_sof* view_eol* view_reverse* view_data*}
    ring_in_*   input  {ring_in_*}
    ring_out_*  output {ring_out_*}
    scan/test   input  {scan_in* scan_en test_mode}
    scan_out    output {scan_out*}
    resets      input  {core_rst_n vid_rst_n ring_rst_n}
}

proc port_timing {mode corner path} {
    set out [open $path w]
    foreach {group direction patterns} $::port_groups {
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            error "port timing: no port matches $patterns"
        }
        foreach {check delay} {setup max hold min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
            } else {
                set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
            }
            set fields [list $mode $corner $group $direction $check]
            if {![llength $paths]} {
                lappend fields none none none none
            } else {
                # Clocks start at time 0, so the arrival at an output is its clock-to-output delay.
                set path [lindex $paths 0]
                set arrival none
                if {$direction eq "output"} {
                    set arrival [format %.3f [sta::time_sta_ui [$path data_arrival_time]]]
                }
                set port [expr {$direction eq "input" ? [$path startpoint] : [$path pin]}]
                set register [expr {$direction eq "input" ? [$path pin] : [$path startpoint]}]
                lappend fields [format %.3f [sta::time_sta_ui [$path slack]]] $arrival [get_full_name $port] \
                    [get_full_name $register]
            }
            puts $out [join $fields \t]
        }
    }
    close $out
}
