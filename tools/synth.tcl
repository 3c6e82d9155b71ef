# Synthesis of mvr at the slow corner

set out $env(SYNTH_OUT)
set reports $env(SYNTH_REPORTS)
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first library sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef -library $env(SYNTH_CELL_LEFS)
set_dont_use $env(SYNTH_DONT_USE)

# Sources
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters [split [string trim $env(SYNTH_FILES)]]

# Units stay apart for the cell counts, but logic is still optimised across them.
set_keep_hierarchy -all -across

# Registers stay one to one with the source, so that sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
set_clock_gating -cells sg13g2_slgcp_1

# Constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SYNTH_SDC)] $env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical u_gate]

synthesize -stages $out/stages

# Results
report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells_by_module.rpt
report_checks -path_count 20 > $reports/1_synth_timing.rpt
write_netlist -flat -paths $out/1_synth.v
write_hints $out/hints
