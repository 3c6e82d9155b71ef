# SRAM clock pins join the nearest leaf of their own branch that has room for one more pin, so that they are
# clocked with the registers around them. A net that feeds a clock gate is no leaf, since it runs a whole gated
# tree ahead of the registers.

proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[$inst findITerm GCLK] eq "NULL"} {
                set leaf 1
            }
        }
        lappend found [list $net $leaf]
    }
    return $found
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "clock leaves: net [$net getName] has no driver"
}

# The net among these with room for one more pin whose driver lies nearest the place, and its distance
proc nearest_net {nets x y} {
    set best ""
    set best_distance inf
    foreach net $nets {
        if {[llength [$net getITerms]] > $::max_fanout} {
            continue
        }
        lassign [lrange [[driver $net] getAvgXY] 1 2] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    list $best $best_distance
}

proc holds_sram {net} {
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Where no leaf lies within reach, the pin gets a buffer of its own beside the driver of the nearest leaf, so that
# the long wire to the pin slows no register's edge. The pin is then clocked one buffer after the registers.
set reach [expr {100 * $units}]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set added 0
# A build may keep each SRAM pin on a leaf of its own, so that both ports of a window never share one.
set sram_alone [expr {[info exists ::env(FLOW_SRAM_LEAF_ALONE)] && $::env(FLOW_SRAM_LEAF_ALONE)}]
foreach held $sram_clock_pins {
    lassign $held pin root
    lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
    set leaves {}
    foreach entry [tree_nets $root] {
        lassign $entry net leaf
        if {$leaf && ![string match clock_sram_* [$net getName]] && !($sram_alone && [holds_sram $net])} {
            lappend leaves $net
        }
    }
    lassign [nearest_net $leaves $pin_x $pin_y] leaf distance
    if {$leaf eq ""} {
        error "clock leaves: no leaf of [$root getName] has room for [[$pin getInst] getName]"
    }
    if {$distance > $reach} {
        set name clock_sram_$added
        set net [odb::dbNet_create $block $name]
        set inst [odb::dbInst_create $block $sram_buffer ${name}_buffer]
        $inst setLocation {*}[lrange [[driver $leaf] getAvgXY] 1 2]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $leaf
        [$inst findITerm X] connect $net
        set leaf $net
        incr added
    }
    $pin connect $leaf
    puts "clock leaves: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$leaf getName],\
 [format %.0f [expr {$distance / double($units)}]] um from the nearest leaf"
}
puts "clock leaves: [llength $sram_clock_pins] SRAM clock pins placed, $added buffers added"
