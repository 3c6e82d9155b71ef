# Spare cells: clusters within reach of every register and the revision tie cells, fixed before placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_pdn.odb
source $build/floorplan.tcl
source $build/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs [lmap pin [$driver getITerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
            set pin
        }]
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Trial placement, held to the regions as the first placement is. Where it puts the registers tells which clock
# each cluster's flip-flops join and where the ring node sits. Every cell then goes back to where it was.
set saved [lmap inst [$block getInsts] { list $inst [$inst getPlacementStatus] {*}[$inst getLocation] }]
global_placement -density 0.6
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    lappend registers [list [string map {\\ ""} [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [clock_port [[$inst findITerm CLK] getNet]]]
}
foreach entry $saved {
    lassign $entry inst status x y
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# Rows, keep-outs, cells and registers for the site search
set geometry [open $build/spares_geometry.txt w]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
puts $geometry "units $units"
puts $geometry "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $geometry "site [$site getWidth] [$site getHeight]"
puts $geometry "halo [expr {round($macro_halo * $units)}]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $geometry "row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $geometry "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax]\
 [$box yMax]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $geometry "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach rail {VDD VSS} {
    foreach pin [[$block findBTerm $rail] getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top_metal1} {
                puts $geometry "tap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $geometry "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach name $spare_masters {
    set master [$db findMaster $name]
    puts $geometry "master $name [$master getWidth]"
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            puts $geometry "pin $name [$mterm getName] [$mterm getIoType]"
        }
    }
}
foreach register $registers {
    puts $geometry "register [join $register]"
}
set revision [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name in $spare_revision_cells} {
        dict set revision $name $inst
        puts $geometry "revision $name [[$inst getMaster] getName]"
    }
}
close $geometry

puts [exec python3 [file join [file dirname [info script]] spares.py] sites --settings $spare_settings \
    --geometry $build/spares_geometry.txt --tcl $build/spares_sites.tcl]
source $build/spares_sites.tcl

# Clusters, fixed
foreach name $spare_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        error "spares: net $name exists already"
    }
}
foreach cell $spare_cells {
    lassign $cell name master x y orient touch pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spares: instance $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach {pin net_name} $pins {
        if {[string match clock:* $net_name]} {
            set net [[$block findBTerm [string range $net_name 6 end]] getNet]
        } else {
            set net [$block findNet $net_name]
        }
        [$inst findITerm $pin] connect $net
    }
    $inst setDoNotTouch $touch
}

# Tie nets are held as well, so that no later step can move a spare's input off its tie: scan stitching stops
# with an error on a spare flip-flop rather than taking it into a chain. The spare flip-flops themselves stay free
# of dont_touch, which would stop the tree builder.
foreach name $spare_nets {
    [$block findNet $name] setDoNotTouch 1
}

# Revision pairs, each value cell abutting its other polarity in one row, so that a bit changes by one Metal1 or
# Via1 connection. The value nets are held too, or repair could give a second load a tie cell of its own.
foreach place $revision_places {
    lassign $place name x y orient
    set inst [dict get $revision $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            [$pin getNet] setDoNotTouch 1
        }
    }
}

# New cells join the supply nets by the rules of the grid stage.
global_connect

# Report
set report [open $build/reports/3_1_spares.rpt w]
puts $report [format "%-8s %10s %10s  %-12s %-9s %5s  %s" cluster x_um y_um region clock cells \
    "registers within reach, by clock"]
set placed_cells [dict create]
set area 0.0
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> name]} {
        dict incr placed_cells $name
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
}
set total 0
foreach cluster $spare_clusters {
    lassign $cluster name x y region clock cells counts
    set placed [expr {[dict exists $placed_cells $name] ? [dict get $placed_cells $name] : 0}]
    if {$placed != $cells} {
        error "spares: cluster $name holds $placed cells, not $cells"
    }
    incr total $placed
    puts $report [format "%-8s %10.2f %10.2f  %-12s %-9s %5d  %s" $name [expr {$x / double($units)}] \
        [expr {$y / double($units)}] $region $clock $cells $counts]
}
puts $report [format "%d clusters, %d cells, %.1f um2" [llength $spare_clusters] $total $area]
puts $report "revision cells, ring node's registers centred at ([expr {[lindex $revision_target 0] / double($units)}],\
 [expr {[lindex $revision_target 1] / double($units)}]):"
foreach place $revision_places {
    lassign $place name x y orient
    puts $report [format "  %-32s %-13s %10.2f %10.2f %s" $name [[[dict get $revision $name] getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}] $orient]
}
close $report
puts "spares: [llength $spare_clusters] clusters, $total cells, [format %.1f $area] um2"

write_db $build/3_1_spares.odb
write_def $build/3_1_spares.def
