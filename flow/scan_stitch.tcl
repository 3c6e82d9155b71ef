# Scan chains by location: one clock domain a chain, the core clock's flip-flops shared over six chains,
# and the scan enable buffered as a tree

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap pin [$inst getITerms] {
            if {[$pin getIoType] ne "INPUT" || [$pin getSigType] in {POWER GROUND}} continue
            set pin
        }]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flip-flops by clock domain. Spare flip-flops, placed fixed ahead of placement, stay off the chains.
set domains [dict create]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        error "scan: no clock port reaches [$inst getName]"
    }
    dict lappend domains $port [list {*}[centre $inst] $inst]
}

# Serpentine order over bands of rows, so that each link is short
set band [expr {50 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops band} {
    set keyed [lmap flop $flops {
        lassign $flop x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] {*}$flop
    }]
    lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lrange $flop 2 end }
}

set chain_flops [dict create]
set chain_count [llength $scan_domains]
dict for {port flops} $domains {
    set chains [lsearch -all -exact $scan_domains $port]
    if {![llength $chains]} {
        error "scan: no chain takes the flip-flops of $port"
    }
    set ordered [serpentine $flops $band]
    set total [llength $ordered]
    set start 0
    set index 0
    foreach chain $chains {
        incr index
        set end [expr {round($index * $total / double([llength $chains]))}]
        dict set chain_flops $chain [lmap flop [lrange $ordered $start [expr {$end - 1}]] { lindex $flop 2 }]
        set start $end
    }
}

# Stitching, with no chain ending on a synchronizer's first stage
set meta {(^|\.)meta(\$|\[|_|$)}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $chain_flops $chain]} {
        error "scan: chain $chain has no flip-flops"
    }
    set flops [dict get $chain_flops $chain]
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp $meta [string map {\\ ""} [[lindex $flops $index] getName]]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
    }
    set flops [list {*}[lreplace $flops $index $index] [lindex $flops $index]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    set link 0
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$link"]
            $output connect $net
        }
        incr link
    }

    # The scan output was tied low until now.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach pin [$tied getITerms] {
            if {[$pin getIoType] ne "OUTPUT"} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach pin [$tied getITerms] {
                odb::dbInst_destroy [$pin getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $chain on [lindex $scan_domains $chain], [llength $flops] flip-flops"
}

# Scan enable tree: groups of at most max_fanout loads, split along the longer side, one buffer a group
set fanout $max_fanout
set buffer [$db findMaster sg13g2_buf_4]
set loads [lmap pin [$scan_enable getITerms] { list {*}[centre [$pin getInst]] $pin }]
proc groups {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $loads]
    set half [expr {$fanout * int(ceil([llength $sorted] / double(2 * $fanout)))}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] [groups [lrange $sorted $half end] $fanout]
}
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
    set next {}
    set index 0
    foreach group [groups $loads $fanout] {
        # The net takes a name of its own, since a netlist can't give one name to a net and a cell.
        set name "scan_en_tree_${level}_$index"
        set net [odb::dbNet_create $block ${name}_net]
        set inst [odb::dbInst_create $block $buffer $name]
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm X] connect $net
        foreach load $group {
            set pin [lindex $load 2]
            $pin disconnect
            $pin connect $net
        }
        set input [$inst findITerm A]
        $input connect $scan_enable
        lappend next [list $x $y $input]
        incr index
        incr buffers
    }
    set loads $next
    incr level
}
puts "scan: enable tree of $buffers buffers in $level levels"
