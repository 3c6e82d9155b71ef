# Core clock trunk: an input buffer at the north pin, a spine down the channel between the window columns, each
# lane's clock gate on the spine with a west and an east branch, a branch for any spare flip-flops in each strip, and
# one branch west into the column

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set buffer [$db findMaster sg13g2_buf_16]
set trunk_cells {}

proc place_buffer {name x y input output} {
    set inst [odb::dbInst_create $::block $::buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::trunk_cells $inst
    return $inst
}

proc move_loads {from to pins} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $to
    }
}

# Windows and strips, by lane
set windows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
            && [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_(foreground|background)_window} [$inst getName] -> lane side]} {
        dict set windows $lane $side [$inst getBBox]
    }
}
set lanes [lsort -integer [dict keys $windows]]
set west_window [dict get $windows [lindex $lanes 0] foreground]
set east_window [dict get $windows [lindex $lanes 0] background]
set spine_x [expr {([$west_window xMax] + [$east_window xMin]) / 2}]
set core [$block getCoreArea]
set channel_bottom [$core yMin]
set channels [dict create]
foreach lane $lanes {
    set top [[dict get $windows $lane foreground] yMin]
    dict set channels $lane [list $channel_bottom $top]
    set channel_bottom [[dict get $windows $lane foreground] yMax]
}

# Sinks are split by the spine and by the lane strips: the SRAM clock pins leave the trunk here and join the
# nearest leaf of their own branch once the tree is built, since the tree builder clocks macros early.
set ::sram_clock_pins {}
proc split_loads {net west east} {
    set west_loads {}
    set east_loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set box [$inst getBBox]
        set side [expr {([$box xMin] + [$box xMax]) / 2 < $::spine_x ? $west : $east}]
        if {[[$inst getMaster] isBlock]} {
            lappend ::sram_clock_pins [list $pin $side]
            $pin disconnect
        } elseif {$side eq $west} {
            lappend west_loads $pin
        } else {
            lappend east_loads $pin
        }
    }
    move_loads $net $west $west_loads
    move_loads $net $east $east_loads
}

# Spine nets: the input buffer at the pin drives the centre of the spine, at the strip boundary nearest the
# middle of the core, and the centre drives the lane gates and the column branch.
set port_net [[$block findBTerm core_clk] getNet]
set spine [odb::dbNet_create $block clock_spine]
set trunk [odb::dbNet_create $block clock_trunk]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set centre_y [lindex [lsort -integer -index 0 [lmap lane $lanes {
    set bottom [lindex [dict get $channels $lane] 0]
    list [expr {abs($bottom - $middle)}] [expr {$bottom + 5 * $units}]
}]] 0 1]

# Lane gates on the spine, each with a west and an east branch
foreach lane $lanes {
    set gate ""
    foreach pin [$port_net getITerms] {
        set inst [$pin getInst]
        if {[string first "g_lane\[$lane\]." [string map {\\ ""} [$inst getName]]] == 0
                && [$inst findITerm GCLK] ne "NULL"} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        error "clock trunk: lane $lane has no clock gate on core_clk"
    }
    lassign [dict get $channels $lane] bottom top
    set y [expr {($bottom + $top) / 2}]
    $gate setLocation $spine_x $y
    move_loads $port_net $trunk [list [$gate findITerm CLK]]
    lappend trunk_cells $gate

    set gated [[$gate findITerm GCLK] getNet]
    set west [odb::dbNet_create $block clock_lane${lane}_west]
    set east [odb::dbNet_create $block clock_lane${lane}_east]
    split_loads $gated $west $east
    place_buffer clock_lane${lane}_west_branch [expr {$spine_x - 10 * $units}] $y $gated $west
    place_buffer clock_lane${lane}_east_branch [expr {$spine_x + 10 * $units}] $y $gated $east
}

# Spare flip-flops in the strips, fixed before placement, join a branch of their own beside their lane's gate, so
# that the column's tree keeps to the column. The nearest lane channel takes each.
set strip_spares [dict create]
foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm SCD] eq "NULL"
            || [$inst getPlacementStatus] ne "FIRM"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [$west_window xMin]} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap lane $lanes {
        lassign [dict get $channels $lane] bottom top
        list $lane [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    }]] 0 0]
    dict lappend strip_spares $nearest $pin
}
dict for {lane pins} $strip_spares {
    lassign [dict get $channels $lane] bottom top
    set net [odb::dbNet_create $block clock_lane${lane}_spares]
    move_loads $port_net $net $pins
    place_buffer clock_lane${lane}_spare_branch $spine_x [expr {($bottom + $top) / 2 + 10 * $units}] $trunk $net
}

# Column branch: every other core clock load, the reader's own gate among them
set column [odb::dbNet_create $block clock_column]
split_loads $port_net $column $column

set spine_top [lindex [dict get $channels [lindex $lanes end]] 1]
place_buffer clock_spine_input $spine_x [expr {$spine_top - 20 * $units}] $port_net $spine
place_buffer clock_spine_centre $spine_x $centre_y $spine $trunk
place_buffer clock_column_branch [expr {$spine_x - 10 * $units}] $centre_y $trunk $column

# Line-buffer write clocks are held apart as well, and join the video clock's tree at its leaves.
set video_net [[$block findBTerm vid_clk] getNet]
foreach pin [$video_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lappend ::sram_clock_pins [list $pin $video_net]
        $pin disconnect
    }
}

puts "clock trunk: spine at x [expr {$spine_x / double($units)}], [llength $lanes] lanes,\
 [llength $::sram_clock_pins] SRAM clock pins held apart"
