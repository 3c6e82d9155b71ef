# The functional constraints with one exception whose port does not exist; the layout check must reject it.
source [file join [file dirname [info script]] ../../../constraints/mvr_func.sdc]

# Names a port that the design lacks
set_false_path -hold -from [get_ports scan_enable]
