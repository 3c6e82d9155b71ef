# New cells into free rows beside their fan-in, with every cell of the base locked

source [file join [file dirname [info script]] setup.tcl]
read_db $env(ECO_BUILD)/10_1_eco_cones.odb
set block [ord::get_db_block]
source $env(ECO_DATA)

# The base's fill comes out now and goes back in after routing.
set fill 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}

set new_cells [dict create]
foreach cell $eco_cells {
    dict set new_cells [lindex $cell 0] 1
}
set kept [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        dict set kept $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $kept {
    $inst setPlacementStatus $status
}
check_placement -verbose

write_db $env(ECO_BUILD)/10_2_eco_place.odb
puts "eco: $fill fill cells taken out, [dict size $new_cells] new cells placed"
