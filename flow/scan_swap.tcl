# Swap every flip-flop for its scan twin, and give every clock gate the scan enable

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# A tie cell that drives nothing in the netlist was kept by synthesis on purpose (a revision bit's other
# polarity), so the clean-up at the end leaves it.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] > 0} {
                return 0
            }
        }
    }
    return 1
}
set kept {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [drives_nothing $inst]} {
        lappend kept [$inst getName]
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_swap $master]]
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Inferred clock gates come with their test enable tied low.
set gates 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates
    }
}

# Tie cells and buffers that drive nothing any more
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $cell] && ![string match sg13g2_buf_* $cell]} {
            continue
        }
        if {[$inst getName] in $kept} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
puts "scan: $swapped flip-flops swapped, $gates clock gates given the scan enable, $removed idle cells removed"
