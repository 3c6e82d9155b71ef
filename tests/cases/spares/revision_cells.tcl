# Stand-in for the revision wrapper, which release 1.x netlists lack: its eight tie cells join a copy of the grid
# stage's database, so that the spare stage can be tried on it. The value cells drive nets with no load.

source [file join [file dirname [info script]] .. .. .. flow setup.tcl]
read_db $build/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Revision 1: bit 4 high, bits 5 to 7 low
foreach {bit value other} {0 sg13g2_tiehi sg13g2_tielo 1 sg13g2_tielo sg13g2_tiehi 2 sg13g2_tielo sg13g2_tiehi
        3 sg13g2_tielo sg13g2_tiehi} {
    set inst [odb::dbInst_create $block [$db findMaster $value] u_ring.u_revision.u_value_$bit]
    set net [odb::dbNet_create $block u_ring.u_revision.ident_$bit]
    [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] connect $net
    odb::dbInst_create $block [$db findMaster $other] u_ring.u_revision.u_other_$bit
}
global_connect

write_db $build/3_pdn.odb
