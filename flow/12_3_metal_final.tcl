# The change's layout: checks and views, with nothing placed or routed again

source [file join [file dirname [info script]] setup.tcl]
read_def $env(METAL_ROUTED_DEF)
source $env(PLATFORM_RC)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
global_connect
check_placement -verbose

set build $env(FLOW_BUILD)
set stage 12_final
source [file join [file dirname [info script]] final_checks.tcl]
