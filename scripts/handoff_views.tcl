# Abstract and netlists of the routed block

source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $env(HANDOFF_DB)
set out $env(HANDOFF_OUT)

# Every layer in use is blocked over the die; scripts/handoff_lef.py then cuts out the pins and taps.
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
write_verilog $out/mvr.v
write_verilog -include_pwr_gnd $out/mvr_supplies.v
