# Synthesis of a patched copy for a functional change on a routed layout: the base's script, with no inferred
# clock gate, since a new gate would move registers of the base off their clock nets. The base infers none.

rename set_clock_gating set_clock_gating_as_the_base
proc set_clock_gating {args} {
    set_clock_gating_as_the_base -off
}

source [file join [file dirname [info script]] synth.tcl]
