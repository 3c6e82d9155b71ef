# A buffer of the smallest size on an SRAM's read data is made larger. Timing repair chose one on release 2.0's
# worst path, where its slow edge on a long net cost 0.25 ns, and repair does not size it up again when later
# stages load the net.

set read_buffer [[ord::get_db] findMaster $env(FLOW_SRAM_READ_BUFFER)]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {[[$cell getMaster] getName] eq "sg13g2_buf_1"} {
                $cell swapMaster $read_buffer
                incr resized
            }
        }
    }
}
puts "SRAM read buffers: $resized made $env(FLOW_SRAM_READ_BUFFER)"
