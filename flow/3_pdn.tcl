# Supply grid: Metal1 rails, Metal5 and TopMetal1 straps, macro grids and the ten taps

source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_floorplan.odb
source $build/grid.tcl
set block [ord::get_db_block]

set units [$block getDbUnitsPerMicron]

# Metal5 straps lie midway between two cell rails, so that the rails' via stacks to TopMetal1 pass beside them.
# VSS straps lie half a pitch from VDD straps on both layers.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
set metal5_offset [expr {2.5 * $row_height}]
set metal5_spacing [expr {$metal5_pitch / 2 - $metal5_width}]
set top_offset [expr {$top_pitch / 4}]
set top_spacing [expr {$top_pitch / 2 - $top_width}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid; the TopMetal1 straps run over the whole die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
    -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset \
    -spacing $top_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids: Metal5 straps cross the macros' Metal4 supply pins.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
    -spacing $metal5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
set grid [expr {round([$tech getManufacturingGrid])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_units [expr {round($row_height * $units)}]

# Each rail's TopMetal1 straps, west to east, and all its Metal5 by row
set straps [dict create]
set metal5_rows [dict create]
proc note_metal5 {rail x1 y1 x2 y2} {
    global metal5_rows row_units
    for {set row [expr {$y1 / $row_units - 1}]} {$row <= $y2 / $row_units + 1} {incr row} {
        dict lappend metal5_rows $rail,$row [list $x1 $y1 $x2 $y2]
    }
}
foreach rail {VDD VSS} {
    set found {}
    set uses [dict create]
    foreach wire [[$block findNet $rail] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && $metal5 in [list [$via getBottomLayer] [$via getTopLayer]]} {
                    note_metal5 $rail [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    if {[$via getTopLayer] eq $top_metal1} {
                        dict incr uses [$via getName]
                    }
                }
            } elseif {[$box getTechLayer] eq $top_metal1 && [$box getDY] > [$box getDX]} {
                lappend found [list [$box xMin] [$box xMax]]
            } elseif {[$box getTechLayer] eq $metal5} {
                note_metal5 $rail [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    dict set straps $rail [lsort -integer -index 0 $found]
    # The relief takes the via that the generator used most between Metal5 and TopMetal1, that of a core strap
    # crossing a TopMetal1 strap.
    dict set crossing_via $rail [$block findVia [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]]
}

# Relief straps sit midway between two cell rails, VSS on even rows and VDD on odd ones, every relief_rows rows.
proc midpoints {rail low high} {
    global core row_units relief_rows metal5_width units
    set half [expr {round($metal5_width * $units / 2)}]
    set y0 [$core yMin]
    set first [expr {$rail eq "VDD" ? 1 : 0}]
    set found {}
    for {set row [expr {($low - $y0) / $row_units - 1}]} {$row <= ($high - $y0) / $row_units + 1} {incr row} {
        set y [expr {$y0 + $row * $row_units + $row_units / 2}]
        if {($row - $first) % $relief_rows == 0 && $y - $half >= $low && $y + $half <= $high} {
            lappend found $y
        }
    }
    return $found
}

# A relief strap from x1 to x2 at y, cut clear of the other rail's Metal5 and of the rail's own at that height,
# each piece trimmed to the outer straps of its rail that it crosses and joined to every one of them
proc add_relief {rail y x1 x2} {
    global block metal5 metal5_width metal5_rows relief_space straps crossing_via units row_units
    set half [expr {round($metal5_width * $units / 2)}]
    set space [expr {round($relief_space * $units)}]
    set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
    set blocked {}
    set row [expr {$y / $row_units}]
    foreach key [list $other,$row $rail,$row] {
        if {![dict exists $metal5_rows $key]} {
            continue
        }
        foreach box [dict get $metal5_rows $key] {
            lassign $box bx1 by1 bx2 by2
            if {[string match $other* $key]} {
                if {$by1 < $y + $half + $space && $y - $half - $space < $by2} {
                    lappend blocked [list [expr {$bx1 - $space}] [expr {$bx2 + $space}]]
                }
            } elseif {$by1 <= $y - $half && $y + $half <= $by2} {
                lappend blocked [list $bx1 $bx2]
            }
        }
    }
    set pieces [list [list $x1 $x2]]
    foreach range $blocked {
        lassign $range low high
        set kept {}
        foreach piece $pieces {
            lassign $piece start end
            if {$low > $start} {
                lappend kept [list $start [expr {min($end, $low)}]]
            }
            if {$high < $end} {
                lappend kept [list [expr {max($start, $high)}] $end]
            }
        }
        set pieces [lmap piece $kept { expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]} }]
    }
    set wire {}
    foreach piece $pieces {
        lassign $piece start end
        set inside [lmap strap [dict get $straps $rail] {
            expr {[lindex $strap 0] >= $start && [lindex $strap 1] <= $end ? $strap : [continue]}
        }]
        if {![llength $inside]} {
            continue
        }
        if {$wire eq ""} {
            set wire [odb::dbSWire_create [$block findNet $rail] ROUTED]
        }
        set start [lindex $inside 0 0]
        set end [lindex $inside end 1]
        odb::dbSBox_create $wire $metal5 $start [expr {$y - $half}] $end [expr {$y + $half}] STRIPE
        note_metal5 $rail $start [expr {$y - $half}] $end [expr {$y + $half}]
        foreach strap $inside {
            odb::dbSBox_create $wire [dict get $crossing_via $rail] \
                [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] $y STRIPE
        }
    }
}

# Relief round the taps: the sideways current of the neighbouring straps converges on each tap's strap, and
# without it most of that current would take the cell rails. Metal5 of the tap's rail spans the tap's strap
# and patch_reach straps of its rail on each side, within patch_half of the tap's height.
if {$relief_rows} {
    foreach tap $taps {
        lassign $tap rail fraction_x fraction_y
        set rail_straps [dict get $straps $rail]
        set want [expr {$fraction_x * [$die dx]}]
        set nearest [lindex [lsort -real -index 1 [lmap strap $rail_straps {
            list $strap [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $want)}]
        }]] 0 0]
        set number [lsearch -exact $rail_straps $nearest]
        set west [lindex $rail_straps [expr {max(0, $number - $patch_reach)}] 0]
        set east [lindex $rail_straps [expr {min([llength $rail_straps] - 1, $number + $patch_reach)}] 1]
        set y [expr {$fraction_y * [$die dy]}]
        set half [expr {$patch_half * $units}]
        foreach relief_y [midpoints $rail [expr {round($y - $half)}] [expr {round($y + $half)}]] {
            add_relief $rail $relief_y $west $east
        }
    }
}

# Relief beside the tables: the column's straps cross its macros, and the rows on the column's east side beside
# each table, where the E2 registers sit, join them to the straps east of the column. Metal5 of both rails runs
# there from the last strap of its rail over the table to the first one east of the table's keep-out.
if {$relief_rows} {
    set halo [expr {round($macro_halo * $units)}]
    foreach table [$block getInsts] {
        if {![[$table getMaster] isBlock] || ![string match *u_table_* [$table getName]]} {
            continue
        }
        set box [$table getBBox]
        foreach rail {VSS VDD} {
            set west [lindex [lmap strap [dict get $straps $rail] {
                expr {[lindex $strap 0] < [$box xMax] ? [lindex $strap 0] : [continue]}
            }] end]
            set east [lindex [lmap strap [dict get $straps $rail] {
                expr {[lindex $strap 0] >= [$box xMax] + $halo ? [lindex $strap 1] : [continue]}
            }] 0]
            foreach relief_y [midpoints $rail [$box yMin] [$box yMax]] {
                add_relief $rail $relief_y $west $east
            }
        }
    }
}

# Taps: TopMetal1 pins where the chip's TopMetal2 reaches the block, each on the strap of its rail nearest the
# planned place
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    # The grid generator makes pins where straps meet the die's edge; the chip feeds the block only at the taps.
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $rail]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    foreach tap $taps {
        lassign $tap tap_net fraction_x fraction_y
        if {$tap_net ne $rail} {
            continue
        }
        set want [expr {$fraction_x * [$die dx]}]
        set best [lindex [lsort -real -index 0 [lmap strap [dict get $straps $rail] {
            list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $want)}] {*}$strap
        }]] 0]
        lassign $best distance x1 x2
        # Pin edges keep to the manufacturing grid, or the kit's off-grid rule fails on TopMetal1.
        set y [expr {round($fraction_y * [$die dy] / $grid) * $grid}]
        set half [expr {round($tap_height * $units / 2 / $grid) * $grid}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal1 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
        $pin setPlacementStatus FIRM

        # Keep cells out from under the tap's strap over the relief rows: they would bridge the rails there and
        # draw more of the converging current into them.
        if {[info exists tap_keepout] && $patch_half > 0} {
            set margin [expr {round($tap_keepout * $units)}]
            set centre [expr {$fraction_y * [$die dy]}]
            set first [expr {int(floor(($centre - $patch_half * $units - [$core yMin]) / $row_units + 1e-9))}]
            set last [expr {int(ceil(($centre + $patch_half * $units - [$core yMin]) / $row_units - 1e-9))}]
            odb::dbBlockage_create $block [expr {$x1 - $margin}] [expr {[$core yMin] + $first * $row_units}] \
                [expr {$x2 + $margin}] [expr {[$core yMin] + $last * $row_units}]
        }
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
