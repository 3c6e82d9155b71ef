# Picture of a placed stage, drawn from its DEF

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
# Microns a pixel: 1.5 for the stage reports, coarser for the README's small picture
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 1.5}]
save_image -resolution $resolution $env(PICTURE_PNG)
