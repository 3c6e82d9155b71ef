# Global placement, scan stitching by location and design repair

source [file join [file dirname [info script]] setup.tcl]
read_db $build/$env(PLACE_START).odb
read_sdc $env(FUNC_SDC)
source $env(PLATFORM_RC)
source $build/floorplan.tcl
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers

# The scan enable is left alone until the stitching builds its tree.
set_dont_touch [get_nets scan_en]

# First placement with each unit held to its region. It is not timing-driven, since the buffers that this would
# add belong to no region.
global_placement -density 0.6

# The regions are then dropped, so that placement goes on timing-driven from there. The ring node alone keeps a
# wider north-west region, which holds the ring clock beside its pins, until placement ends.
set ring_cells {}
foreach group [$block getGroups] {
    if {[$group getName] eq "ring_corner"} {
        set ring_cells [$group getInsts]
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
set units [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block ring_north_west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $ring_kept_box { expr {round($value * $units)} }]
set group [odb::dbGroup_create $region ring_north_west]
foreach inst $ring_cells {
    $group addInst $inst
}
global_placement -incremental -timing_driven -density 0.6

# Buffers from repair and the clock tree join no region, and no cell outside a region may be placed inside it, so
# the ring node's region goes before them. Its cells stay where placement put them.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

unset_dont_touch [get_nets scan_en]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffers for the chains, the enable tree and long nets
estimate_parasitics -placement
if {$max_fanout < 8} {
    set_max_fanout $max_fanout [current_design]
}
repair_design

# New cells join the supply nets by the rules of the grid stage.
global_connect

write_db $build/4_scan_global_place.odb
write_def $build/4_scan_global_place.def
write_verilog $build/4_scan_global_place.v
