# Floorplan: outline, tracks, macros, keep-outs, pins and scan flip-flops

source [file join [file dirname [info script]] setup.tcl]
read_verilog $build/1_synth.v
link_design $env(DESIGN_TOP)
source $build/floorplan.tcl

# Outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# The kit's cells sit on a 0.48 by 0.42 grid, so every signal layer takes that pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros, found by query and placed where floorplan.py put them
set block [ord::get_db_block]
set places [dict create]
foreach place $macro_places {
    dict set places [lindex $place 0] [lrange $place 1 end]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $places $name]} {
        error "macro $name has no place in the floorplan"
    }
    lassign [dict get $places $name] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict unset places $name
}
if {[dict size $places]} {
    error "floorplan places macros that the netlist lacks: [dict keys $places]"
}

# Keep-outs
# Row pieces narrower than 30 um, such as those in the clock spine between two windows, are dropped, since no
# TopMetal1 strap need cross them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30
foreach blockage $blockages {
    set region [lrange $blockage 1 end]
    if {[lindex $blockage 0] eq "soft"} {
        create_blockage -region $region -soft
    } else {
        create_blockage -region $region
    }
}

# Pins
source $build/pins.tcl

# Scan flip-flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Regions: the line reader and writer stay in the west column, the ring node in the north-west corner and each
# lane in its strip. Other cells may use them too.
set units [$block getDbUnitsPerMicron]
set members [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    dict lappend members [join [lrange [split $name .] 0 [expr {[string match g_lane* $name] ? 1 : 0}]] .] $inst
}
foreach region_spec $regions {
    lassign $region_spec name unit_names x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    set group [odb::dbGroup_create $region $name]
    foreach unit $unit_names {
        if {![dict exists $members $unit]} {
            error "region $name: the netlist has no unit $unit"
        }
        foreach inst [dict get $members $unit] {
            if {![[$inst getMaster] isBlock]} {
                $group addInst $inst
            }
        }
    }
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
