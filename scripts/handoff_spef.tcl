# Parasitics of the routed block from the flow's own extraction, for when sign-off has written none. The flow has
# one set of extraction rules, so every corner gets the same file.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $env(HANDOFF_DB)
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(HANDOFF_SPEF)
