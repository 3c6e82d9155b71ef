# Functional change on the routed base: the patched cones copied in, dead gates swept

source [file join [file dirname [info script]] setup.tcl]
read_db $env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $env(ECO_DATA)

# Changed pins and new cells
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
foreach cell $eco_cells {
    lassign $cell name master x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach connection $eco_connections {
    lassign $connection name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "eco: no pin $name/$pin or net $net_name"
    }
    $iterm disconnect
    $iterm connect $net
}

# Dead gates of the old cones
foreach name $eco_removed_cells {
    odb::dbInst_destroy [$block findInst $name]
}
foreach name $eco_removed_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco: swept net $name still has pins"
    }
    odb::dbNet_destroy $net
}
global_connect

write_db $env(ECO_DB)
write_verilog $env(ECO_NETLIST)
puts "eco: [llength $eco_cells] cells added, [llength $eco_removed_cells] removed, [llength $eco_connections] pins connected"
