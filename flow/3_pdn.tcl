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

# Taps: TopMetal1 pins where the chip's TopMetal2 reaches the block, each on the strap of its rail nearest the
# planned place
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set die [$block getDieArea]
foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $top_metal1 && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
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
        set best [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $want)}] {*}$strap
        }]] 0]
        lassign $best distance x1 x2
        # Pin edges keep to the manufacturing grid, or the kit's off-grid rule fails on TopMetal1.
        set y [expr {round($fraction_y * [$die dy] / $grid) * $grid}]
        set half [expr {round($tap_height * $units / 2 / $grid) * $grid}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal1 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
        $pin setPlacementStatus FIRM
    }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
