# Routing of the changed nets alone, timing repair of the new logic, antennas

source [file join [file dirname [info script]] setup.tcl]
read_db $env(ECO_BUILD)/10_2_eco_place.odb
source $env(PLATFORM_RC)
source $build/floorplan.tcl
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_routing_layers -signal $routing_layers -clock $routing_layers
set block [ord::get_db_block]
source $env(ECO_DATA)

# The same capacity as the base's global routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The new cells' nets and the base nets whose pins changed lose their wires. Their pins are taken off and put
# back inside the incremental window, so that the router sees each of them as changed.
set new_cells [dict create]
foreach cell $eco_cells {
    dict set new_cells [lindex $cell 0] 1
}
set changed [dict create]
foreach name $eco_touched_nets {
    dict set changed $name 1
}
foreach name $eco_nets {
    dict set changed $name 1
}
global_route -start_incremental
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set pins [$net getITerms]
    set held [lmap pin $pins {
        set inst [$pin getInst]
        if {![$inst isDoNotTouch]} continue
        $inst setDoNotTouch 0
        set inst
    }]
    foreach pin $pins {
        $pin disconnect
    }
    foreach pin $pins {
        $pin connect $net
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets to route again"

# Timing repair touches only the new cells and the changed nets: every other cell and net of the base is held.
estimate_parasitics -global_routing
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && ![$net isSpecial]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
# Repair may also move cells off sagging rails: the base's cells are locked as well.
set kept [dict create]
foreach name $held_cells {
    set inst [$block findInst $name]
    dict set kept $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 10
# The margins lie above the base's own worst slack in each mode, and above it by what sign-off's extraction
# takes from these estimates, so that new loads on the base's nets are buffered off its paths.
repair_timing -setup -setup_margin 1.2
read_sdc constraints/mvr_shift.sdc
repair_timing -setup -setup_margin 15.6
read_sdc $env(FUNC_SDC)
repair_timing -hold -hold_margin 0.17
read_sdc constraints/mvr_shift.sdc
repair_timing -hold -hold_margin 0.17
read_sdc $env(FUNC_SDC)
detailed_placement
dict for {inst status} $kept {
    $inst setPlacementStatus $status
}
global_connect
global_route -end_incremental
unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]

lassign [split $routing_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $env(ECO_BUILD)/reports/10_3_eco_route_drc.rpt -verbose 1

# Antennas on the new wires, with diodes, then the router again
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $env(ECO_BUILD)/reports/10_3_eco_route_drc.rpt -verbose 1
}
check_placement -verbose

# Cells that repair added take the change's prefix, so that the frozen comparison can tell them from the base's.
set renamed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {[dict exists $start_names $name] || [dict exists $new_cells $name]} {
        continue
    }
    if {![$inst rename eco_$name]} {
        error "eco: $name cannot take the name eco_$name"
    }
    incr renamed
}
puts "eco: $renamed cells of repair and antenna repair renamed"

write_db $env(ECO_BUILD)/10_3_eco_route.odb
