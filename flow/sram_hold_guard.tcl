# Clock pins of every SRAM, BIST clocks included, and the hold uncertainty that gives their inputs FLOW_SRAM_HOLD_GUARD ns more than
# the clocks' own 50 ps

set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
            lappend sram_clock_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]]
        }
    }
}
if {[llength $sram_clock_pins] == 0} {
    error "SRAM hold guard: no SRAM clock pins"
}
set sram_hold_uncertainty [expr {0.05 + $env(FLOW_SRAM_HOLD_GUARD)}]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
puts "SRAM hold guard: [llength $sram_clock_pins] clock pins at [format %.3f $sram_hold_uncertainty] ns of hold\
 uncertainty"
