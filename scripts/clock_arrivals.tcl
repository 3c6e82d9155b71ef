# Clock arrival at every register and SRAM clock pin, at one corner, for scripts/clock_skew.py

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $env(CORNERS)
if {[llength $corner] != 1} {
    error "clock arrivals: one corner a session, not '$corner'"
}
read_db $env(CLOCK_DB)
read_sdc $env(MODE_SDC)

# Parasitics: the given SPEF, else extraction of a routed database, else the placement estimate
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists env(CLOCK_SPEF)] && $env(CLOCK_SPEF) ne ""} {
    read_spef $env(CLOCK_SPEF)
    set parasitics "spef $env(CLOCK_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $env(RCX_RULES)
    set parasitics "extracted, nominal rules"
} else {
    source $env(PLATFORM_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# Sinks: register clock pins, which include the SRAMs' clock pins, on each clock that reaches them. Clock gates
# are passed through, not counted.
set out [open $env(CLOCK_ARRIVALS) w]
puts $out "# corner $corner"
puts $out "# parasitics $parasitics"
puts $out "# routed $routed"
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set late [format %.4f [get_property $source arrival_max_rise]]
        set early [format %.4f [get_property $source arrival_min_rise]]
        puts $out [join [list source $name [get_full_name $source] $late $early] \t]
    }
}
set sinks 0
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set instance [get_property $pin instance]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        set late none
        set early none
    } else {
        set late [format %.4f $late]
        set early [format %.4f $early]
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $clocks]} {
        set clocks none
    }
    foreach name $clocks {
        puts $out [join [list sink $name [get_full_name $pin] $kind $late $early] \t]
        incr sinks
    }
}
close $out
puts "clock arrivals: $sinks sinks at the $corner corner, parasitics: $parasitics"
