# Fill, supply connections, final checks and the database, DEF and netlist that sign-off reads

source [file join [file dirname [info script]] setup.tcl]
read_db $build/8_detail_route.odb
source $env(PLATFORM_RC)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)

# Plain fill only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks of the finished wiring, and the views
set stage 9_final
source [file join [file dirname [info script]] final_checks.tcl]
