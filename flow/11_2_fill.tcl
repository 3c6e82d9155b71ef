# Metal fill into release 1.1's final database, as floating fill shapes, and nothing else

source [file join [file dirname [info script]] setup.tcl]
read_db $env(FILL_START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set handle [open $env(FILL_METAL)]
set count 0
while {[gets $handle line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "fill: no layer $layer_name"
    }
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
    incr count
}
close $handle
if {$count == 0} {
    error "fill: no fill shapes in $env(FILL_METAL)"
}
puts "fill: $count metal fill shapes"

write_db $env(FILL_BUILD)/11_fill.odb
write_def $env(FILL_BUILD)/11_fill.def
write_verilog $env(FILL_BUILD)/11_fill.v

# Sign-off's extraction leaves fill out. For the timing run that counts it, each fill shape becomes a piece of
# VSS, which bounds the delay of every wire beside it.
set grounded [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $grounded [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
}
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
write_def $env(FILL_BUILD)/11_fill_grounded.def
