# Libraries, corners and wire values shared by every stage

set build $env(FLOW_BUILD)
set_thread_count $env(FLOW_THREADS)

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}

# Slow corner for setup, fast corner for hold; a report may load one alone. The SRAMs' views come last.
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# Loads a net may take from repair, the scan-enable tree and the clock leaves. The kit's Liberty allows 8; a base
# built for metal-only changes keeps one in reserve on every such net.
set max_fanout [expr {[info exists env(FLOW_MAX_FANOUT)] ? $env(FLOW_MAX_FANOUT) : 8}]
