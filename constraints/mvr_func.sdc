# mvr, functional mode
set mode func
set core_period 8.695
set vid_period 13.468
set ring_period 40.0
source [file join [file dirname [info script]] mvr_common.sdc]
