# Hold into every SRAM input pin at the fast corner on a database with its clock tree, from the placement's
# parasitic estimate or from given parasitics, with the lowest margin that sign-off must keep

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $env(MODE_SDC)
source $env(PLATFORM_RC)
if {[info exists env(SRAM_HOLD_SPEF)] && $env(SRAM_HOLD_SPEF) ne ""} {
    read_spef $env(SRAM_HOLD_SPEF)
} else {
    estimate_parasitics -placement
}
set floor $env(SRAM_HOLD_FLOOR)

# Input pins of the macros, but for their clocks and the pins that tie cells hold
set pins {}
set tied 0
foreach inst [get_cells *] {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[string match *_CLK [get_property $pin name]]} {
            continue
        }
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
            incr tied
            continue
        }
        lappend pins $pin
    }
}
if {[llength $pins] == 0} {
    error "SRAM hold: no macro input pins"
}

set paths [find_timing_paths -to $pins -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1]
set worst [dict create]
set timed 0
set under 0
foreach path $paths {
    set pin [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    incr timed
    if {$slack < $floor} {
        incr under
    }
    set macro [file rootname [string map {/ .} $pin]]
    regsub {\.[A-Z_]+(\[\d+\])?$} [string map {/ .} $pin] "" macro
    if {![dict exists $worst $macro] || $slack < [lindex [dict get $worst $macro] 0]} {
        dict set worst $macro [list $slack $pin [get_full_name [$path startpoint]]]
    }
}
puts "SRAM hold: $timed of [llength $pins] macro input pins timed, $under under $floor ns, $tied held by tie cells"
if {$timed != [llength $pins]} {
    error "SRAM hold: [expr {[llength $pins] - $timed}] macro input pins have no hold path"
}
foreach macro [lsort [dict keys $worst]] {
    lassign [dict get $worst $macro] slack pin from
    puts [format "  %7.3f ns  %s from %s" $slack $pin $from]
}
set least [lindex [lsort -real [lmap macro [dict keys $worst] {lindex [dict get $worst $macro] 0}]] 0]
puts [format "SRAM hold: worst %.3f ns, floor %.3f ns" $least $floor]
