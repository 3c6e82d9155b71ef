# Port timing of the routed block in one mode at one corner, with its parasitics and its own constraints, and the
# mean clock arrival at its registers that the budgets count from

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
set corner $env(CORNERS)
if {[llength $corner] != 1} {
    error "block timing: one corner a session, not '$corner'"
}
read_db $env(HANDOFF_DB)
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]
port_timing $env(MODE) $corner $env(PORT_TIMING)

if {[info exists env(INSERTION)]} {
    set out [open $env(INSERTION) w]
    puts $out "corner $corner"
    foreach clock [all_clocks] {
        puts $out [format "insertion %s %.3f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
    close $out
}
