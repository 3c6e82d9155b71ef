# Fill, supply connections, final checks and the views of the changed layout

source [file join [file dirname [info script]] setup.tcl]
read_db $env(ECO_BUILD)/10_3_eco_route.odb
source $env(PLATFORM_RC)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)

# The same plain fill as the base's
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set build $env(ECO_BUILD)
set stage 10_final
source [file join [file dirname [info script]] final_checks.tcl]
