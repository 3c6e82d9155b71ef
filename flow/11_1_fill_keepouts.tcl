# Keep-outs of the fill, queried from release 1.1's final database: the outline, the macros and their
# obstructions, the block pins with the tap pads among them, and the filler cells, where Metal1 fill may go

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

# Filler cells
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $out [box_line filler [$inst getName] - [$inst getBBox]]
        incr fillers
    }
}
close $out
puts "fill keep-outs: [llength [$block getBTerms]] block pins, $fillers filler cells"
