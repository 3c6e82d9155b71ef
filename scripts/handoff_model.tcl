# Liberty model of the routed block at one corner, from its parasitics. With several corners loaded, the fast
# model would get the slow corner's delays, so a session writes one corner.

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $env(CORNERS)
if {[llength $corner] != 1} {
    error "handoff model: one corner a session, not '$corner'"
}
read_db $env(HANDOFF_DB)
read_spef $env(HANDOFF_SPEF)
read_sdc $env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name mvr_$corner $env(HANDOFF_LIB)
