# The block's Liberty model in a top of its own, timed in one mode at one corner with the constraints handed over

set corner $env(CORNERS)
foreach lib $env(CELL_LIBS) {
    read_liberty $lib
}
read_liberty $env(HANDOFF_LIB)
read_lef $env(TECH_LEF)
read_lef $env(HANDOFF_LEF)
read_verilog $env(WRAPPER)
link_design mvr_wrapper

source [file join [file dirname [info script]] port_timing.tcl]
set ::mvr_corner $corner
read_sdc $env(MODE_SDC)
set_propagated_clock [all_clocks]
port_timing $env(MODE) $corner $env(PORT_TIMING)
