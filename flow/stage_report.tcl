# Summary of a stage behind the clock tree: slack in both modes, clock arrivals, cells and utilization. The
# stage sets $stage, its parasitics and, where it has them, the lines in $stage_figures.

set summary [open $build/reports/${stage}_summary.txt w]
puts $summary "stage $stage"
if {[info exists stage_figures]} {
    foreach line $stage_figures {
        puts $summary "  $line"
    }
}

proc worst_path {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list inf none]
    }
    set path [lindex $paths 0]
    list [sta::time_sta_ui [$path slack]] "[get_full_name [$path startpoint]] to [get_full_name [$path pin]]"
}

# Setup at the slow corner and hold at the fast corner in each mode; total negative slack counts every corner.
foreach mode {shift func} {
    read_sdc constraints/mvr_$mode.sdc
    lassign [worst_path max slow] setup setup_path
    lassign [worst_path min fast] hold hold_path
    puts $summary [format "  %-5s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode $setup \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold \
        [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $summary "        worst setup: $setup_path"
    puts $summary "        worst hold: $hold_path"
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $build/reports/${stage}_${mode}_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $build/reports/${stage}_${mode}_fast.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_limits.rpt
set handle [open $build/reports/${stage}_limits.rpt]
puts $summary "  limit violations: [regexp -all {VIOLATED} [read $handle]]"
close $handle

# Clock arrivals at register and SRAM clock pins, late edge, at each corner, and the box that each clock's pins
# span
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins [$inst getName]/*_CLK] {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}
set arrivals [dict create]
set boxes [dict create]
dict for {name pin} $clock_pins {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach scene {slow fast} {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        foreach {all clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
            dict lappend arrivals "$clock $scene" $late
            dict lappend boxes $clock [list $x $y]
        }
    }
}
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $summary [format "  %-14s insertion %.3f to %.3f ns, skew %.3f ns, %d pins" $key $low $high \
        [expr {$high - $low}] [llength $values]]
}
dict for {clock places} $boxes {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    puts $summary [format "  %-14s pins within x %.0f to %.0f um, y %.0f to %.0f um" $clock \
        [expr {[tcl::mathfunc::min {*}$xs] / double($units)}] [expr {[tcl::mathfunc::max {*}$xs] / double($units)}] \
        [expr {[tcl::mathfunc::min {*}$ys] / double($units)}] [expr {[tcl::mathfunc::max {*}$ys] / double($units)}]]
}

# Cells and utilization; fill cells are left out.
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
puts $summary [format "  cells %d, area %.0f um2, utilization %.3f" $cells [expr {$area / $units / $units}] \
    [expr {$area / ([$core dx] * double([$core dy]))}]]
close $summary
