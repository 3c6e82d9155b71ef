# mvr, scan shift at 25 MHz
set mode shift
set core_period 40.0
set vid_period 40.0
set ring_period 40.0
source [file join [file dirname [info script]] mvr_common.sdc]
