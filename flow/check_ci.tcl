# Checks of the globally placed design in one mode: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies

source [file join [file dirname [info script]] setup.tcl]
read_db $build/$env(STAGE).odb
set block [ord::get_db_block]
set faults {}

# Every query of the constraints must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::faults "constraint matches nothing: QUERY $args"
        }
        return $found
    }]
}
read_sdc $env(MODE_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}

# Timing checks; the resets have no input delay, since set_max_delay bounds them.
set report $build/reports/$env(STAGE)_$env(MODE)_check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
    lappend faults "check_setup:\n$text"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, in a legal orientation, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name lies off the manufacturing grid"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    # An orientation is legal where the LEF's symmetry allows it.
    set orient [$inst getOrient]
    set flip_x [$master getSymmetryX]
    set flip_y [$master getSymmetryY]
    set turn [$master getSymmetryR90]
    set legal [dict create R0 1 MX $flip_x MY $flip_y R180 [expr {$flip_x && $flip_y}] R90 $turn \
        R270 [expr {$turn && $flip_x && $flip_y}] MXR90 [expr {$turn && $flip_x}] MYR90 [expr {$turn && $flip_y}]]
    if {![dict get $legal $orient]} {
        lappend faults "macro $name has orientation $orient, which its LEF does not allow"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on its net, and each net's grid joined to its taps
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells do not touch the rails yet, so only the grid itself is judged.
set grid_check [expr {$env(LEGALIZED) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
        lappend faults "supply $net: $message"
    }
}

if {[llength $faults]} {
    puts "CHECK FAIL $env(MODE): [llength $faults] faults"
    foreach fault [lrange $faults 0 50] {
        puts "  $fault"
    }
    exit 1
}
puts "CHECK PASS $env(MODE): [llength $boxes] macros"
