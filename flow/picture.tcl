# Picture of a placed stage, drawn from its DEF

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
save_image -resolution 1.5 $env(PICTURE_PNG)
