# Fanout limits that the timer reports on tie_fanout.v, with the kit's slow Liberty

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_liberty [lindex $env(SLOW_LIBS) 0]
read_verilog [file join [file dirname [info script]] tie_fanout.v]
link_design tie_fanout
report_check_types -max_fanout -violators
