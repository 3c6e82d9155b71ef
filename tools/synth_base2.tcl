# Synthesis of release 2.0: the base's script, with the revision's tie cells kept, since half of them drive
# nothing until a metal change connects them

rename synthesize synthesize_as_the_base
proc synthesize {args} {
    set_dont_touch [get_cells -hierarchical u_value_*]
    set_dont_touch [get_cells -hierarchical u_other_*]
    synthesize_as_the_base {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
