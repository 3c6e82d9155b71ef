# Keep-outs of the fill, queried from the final database: the outline, the macros and their obstructions, the
# block pins with the tap pads among them, any spare clusters, the filler cells, where Metal1 fill may go, and the
# wires that fill keeps further from, on the clock nets and on the paths with the least setup slack

source [file join [file dirname [info script]] setup.tcl]
read_db $env(FILL_START_DB)
set block [ord::get_db_block]
set out [open $env(FILL_KEEPOUTS) w]

proc box_line {kind name layer box} {
    return [join [list $kind $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
}

# Outline
set die [$block getDieArea]
puts $out [box_line die [$block getName] - $die]
puts $out "dbu [$block getDbUnitsPerMicron]"

# Macros: the outline, with the master's name, then each obstruction in the placed orientation
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    puts $out [box_line macro [$inst getName] [$master getName] [$inst getBBox]]
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        set placed [odb::Rect]
        $placed init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
        $transform apply $placed
        puts $out [box_line obstruction [$inst getName] [$layer getName] $placed]
    }
}

# Block pins: signal pins at the edges, and the supply pins, which are the tap pads
foreach bterm [$block getBTerms] {
    set kind [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? "tap" : "pin"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [box_line $kind [$bterm getName] [[$box getTechLayer] getName] $box]
        }
    }
}

# Spare clusters and the revision cells, by their cells' outlines: a metal-only change wires them on Metal1 and
# Metal2, so the fill keeps off them there
set spare_boxes [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^spare_([^_]+)_} $name -> cluster]} {
        dict lappend spare_boxes $cluster [$inst getBBox]
    } elseif {[string match u_ring.u_revision.* $name]} {
        dict lappend spare_boxes revision [$inst getBBox]
    }
}
dict for {cluster cell_boxes} $spare_boxes {
    set xs {}
    set ys {}
    foreach box $cell_boxes {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    puts $out [join [list spare $cluster - [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] " "]
}

# Filler cells
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $out [box_line filler [$inst getName] - [$inst getBBox]]
        incr fillers
    }
}
# Wires that keep fill further away: every clock net, and every net on a functional path with less than
# FILL_SLACK_NS of setup slack at the slow corner, timed on the flow's own extraction of the unfilled layout
read_sdc $env(FUNC_SDC)
extract_parasitics -ext_model_file $env(PLATFORM_RCX) -for_timing
set_propagated_clock [all_clocks]
set quiet [dict create]

# A net keeps the kind it was first found as; returns 1 when the net is new
proc keep_clear {net kind} {
    global quiet
    set name [[sta::sta_to_db_net $net] getName]
    if {[dict exists $quiet $name]} {
        return 0
    }
    dict set quiet $name $kind
    return 1
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set quiet [$net getName] clock
    }
}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $env(FILL_SLACK_NS)]
foreach path_end $ends {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            keep_clear $net timing
        }
    }
}
# Nets loaded to FILL_CAP_RATIO of their driver's capacitance limit or more keep clear as well: the fill as VSS adds
# a fifth to many nets (run fill-2), and on release 2.0 it took a net from 263 to 303 fF of a 300 fF limit (run
# base2-fill-1). The timer's report of every driver against its limit is read back line by line.
set near_limit 0
set report_file [file join [file dirname $env(FILL_KEEPOUTS)] fill_capacitance.txt]
report_check_types -max_capacitance -max_count 10000000 -digits 5 > $report_file
set report [open $report_file r]
set rows 0
while {[gets $report line] >= 0} {
    if {$line eq "" || $line eq "max capacitance" || [regexp {^Pin +Limit +Cap +Slack$} $line] \
            || [regexp {^-+$} $line]} {
        continue
    }
    if {![regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit load]} {
        error "fill keep-outs: unparsed line of the capacitance report: $line"
    }
    incr rows
    if {$limit <= 0 || $load < $env(FILL_CAP_RATIO) * $limit} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $pin]
    set object [expr {[string first / $pin] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
    if {[llength $object] != 1} {
        error "fill keep-outs: $pin names [llength $object] pins"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        error "fill keep-outs: no net on $pin"
    }
    incr near_limit [keep_clear $net load]
}
close $report
if {$rows == 0} {
    error "fill keep-outs: the capacitance report holds no pin"
}
puts "fill keep-outs: $rows pins against their capacitance limit, $near_limit more nets at\
    $env(FILL_CAP_RATIO) of it or above kept clear"

set shape [odb::dbShape]
set wires 0
dict for {name kind} $quiet {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        puts $out [box_line $kind $name [[$shape getTechLayer] getName] $shape]
        incr wires
    }
}
close $out
puts "fill keep-outs: [llength $ends] path ends under $env(FILL_SLACK_NS) ns, [dict size $quiet] nets kept clear,\
    $wires wire shapes"
puts "fill keep-outs: [llength [$block getBTerms]] block pins, $fillers filler cells"
