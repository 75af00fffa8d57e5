source $::env(FLOW_DIR)/load.tcl
read_db $::env(CTS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
source $::env(FLOW_DIR)/modes.tcl

# global route of the trial tree, congestion kept for the map
set reports $::env(STAGE_DIR)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_guides $reports/route.guide
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $reports/setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $reports/setup_paths.txt
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable setup_total { report_tns -max -digits 1 }
set summary [open $reports/summary.txt w]
puts $summary [string trim $setup_worst]
puts $summary [string trim $setup_total]
close $summary
write_db $reports/$::env(DESIGN).odb
