# the patch's cone onto the spare kinds alone, in area
set_thread_count 1
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(ECO_SPARE_KINDS)

read_rtl -top eco_cone $::env(ECO_CONE)
synthesize -goal area -effort max -tries 16
report_cell_usage > $::env(ECO_REMAP_DIR)/cells.txt
write_netlist $::env(ECO_REMAP_DIR)/mapped.v
