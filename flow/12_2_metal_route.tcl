# Scratch session: the change's new connections alone, on Metal1 to Metal3

source [file join [file dirname [info script]] setup.tcl]
read_def $env(METAL_EDIT_DEF)
source $env(METAL_ROUTES)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# A net's wiring as special boxes of the same net, which the router holds and never rips up
proc hold_wiring {net {clear {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        # Over a pin that is let go, a via becomes a blockage, which the pin cannot short to.
        if {$layer eq "Metal1" && [covers $clear $box]} {
            if {[$shape isVia]} {
                set block [$net getBlock]
                foreach name [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                    if {$name ne "Metal1"} {
                        odb::dbObstruction_create $block [[[$block getDataBase] getTech] findLayer $name] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
                set cut [[[$block getDataBase] getTech] findLayer [string map {Metal Via} [[$via getBottomLayer] getName]]]
                odb::dbObstruction_create $block $cut [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            continue
        }
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

proc covers {boxes box} {
    foreach other $boxes {
        lassign $other x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Every net that the change does not route is held as special wiring.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $change_routes [string map {\\ ""} [$net getName]]]} {
        continue
    }
    hold_wiring $net
    $net setSpecial
    incr held
}

# A routed net keeps only its new pins and the pin or wire where the branch joins its old wiring. Its old wiring
# stays as its own special boxes, and the pins that it still reaches are let go for this session.
set anchors {}
dict for {name spec} $change_routes {
    lassign $spec pins anchor
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "net $name of the change is not in the DEF"
    }
    set keep {}
    foreach pin $pins {
        lappend keep [join $pin /]
    }
    if {[lindex $anchor 0] eq "pin"} {
        lappend keep [join [lindex $anchor 1] /]
    }
    # The wiring's Metal1 and Via1 on a pin that is let go would short to that pin, so they are left out.
    set released {}
    set clear {}
    foreach iterm [$net getITerms] {
        set label "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact $keep $label] < 0} {
            lappend released $iterm
            set box [$iterm getBBox]
            lappend clear [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    hold_wiring $net $clear
    foreach iterm $released {
        $iterm disconnect
    }
    if {[lindex $anchor 0] eq "wire"} {
        lassign $anchor kind layer box
        set bterm [odb::dbBTerm_create $net "metal_change_anchor_[llength $anchors]"]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        $bpin setPlacementStatus PLACED
        lappend anchors $bterm
    }
}
puts "metal change: [dict size $change_routes] nets to route, $held held, [llength $anchors] wire anchors"

# The router does not see the pins of special nets, so each pin of a held net, and each pin let go, near the
# change becomes a Metal1 blockage.
set routed_pins {}
dict for {name spec} $change_routes {
    foreach pin [lindex $spec 0] {
        dict set routed_pins [join $pin /] 1
    }
    if {[lindex $spec 1 0] eq "pin"} {
        dict set routed_pins [join [lindex $spec 1 1] /] 1
    }
}
set window {}
foreach label [dict keys $routed_pins] {
    set inst [$block findInst [lindex [split $label /] 0]]
    set box [$inst getBBox]
    set window [expr {$window eq {} ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [list \
        [expr {min([lindex $window 0], [$box xMin])}] [expr {min([lindex $window 1], [$box yMin])}] \
        [expr {max([lindex $window 2], [$box xMax])}] [expr {max([lindex $window 3], [$box yMax])}]]}]
}
set margin 30000
lassign $window x1 y1 x2 y2
set metal1 [$tech findLayer Metal1]
set blocked 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin
        || [$box yMin] > $y2 + $margin} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            continue
        }
        set pin [$iterm getBBox]
        odb::dbObstruction_create $block $metal1 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
        incr blocked
    }
}
puts "metal change: $blocked pins near the change blocked on Metal1"

set_routing_layers -signal Metal1-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal3 \
    -output_drc $env(METAL_REPORTS)/12_2_metal_route_drc.rpt -verbose 1

# Only the change's new wiring leaves this session.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
foreach bterm $anchors {
    odb::dbBTerm_destroy $bterm
}
write_def $env(METAL_ROUTED_DEF)
