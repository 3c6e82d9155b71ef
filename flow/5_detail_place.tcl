# Detailed placement and legality

source [file join [file dirname [info script]] setup.tcl]
read_db $build/4_scan_global_place.odb
read_sdc $env(FUNC_SDC)
source $env(PLATFORM_RC)

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_detail_place.odb
write_def $build/5_detail_place.def
write_verilog $build/5_detail_place.v
