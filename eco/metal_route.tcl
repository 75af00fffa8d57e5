# routing of the changed nets alone, in a scratch design whose other nets are fixed shapes
set_thread_count $::env(FLOW_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_route -congestion_report_file $::env(STAGE_DIR)/scratch_congestion.rpt
detailed_route -no_timing -bridge_antennas -output_drc $::env(STAGE_DIR)/scratch_drc.rpt -verbose 1
write_def $::env(ECO_SCRATCH_ROUTED)
