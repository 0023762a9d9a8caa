# Picture of a placed level, from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and the grid's straps; rails and pin markers would hide the cells
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Shape Types/Pins" false]

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] {*}$options $::env(PICTURE_FILE)
