# abstract LEF of the final layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(FINAL_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
