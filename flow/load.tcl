# technology, cells, macros and both corners
set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

define_corners {*}$::env(CORNERS)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Follow the clear arcs of the reset synchronizers, because the four handshake ports fall through them when
# rst_core_n is asserted and the timer leaves such arcs out by default.
set ::sta_preset_clear_arcs_enabled 1
