# picture of a stage, from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# straps above the macro pins hide the cells, so they are left out of the picture
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
if {[info exists ::env(IMAGE_WIDTH)]} {
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} else {
    save_image -resolution 0.25 $::env(IMAGE_FILE)
}
