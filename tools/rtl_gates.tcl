# RTL as generic gates, read and bit-blasted by gatesyn but not yet optimised, for eqcheck's candidate side

set_thread_count $env(GATES_THREADS)

foreach lib $env(GATES_LIBS) {
    read_liberty $lib
}

# Registers stay one to one with the source, so that the check can pair them by name.
set_register_policy keep
set_keep_registers

read_rtl -top $env(GATES_TOP) [split [string trim $env(GATES_FILES)]]
link_design $env(GATES_TOP)

# The gates after blasting, before any gate-level optimisation; nothing is mapped to cells.
synthesize -effort low -dump blast=$env(GATES_OUT) -stop_after blast
