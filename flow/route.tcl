source $::env(FLOW_DIR)/load.tcl
read_db $::env(DECAP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source $::env(FLOW_DIR)/modes.tcl

# global route
set reports $::env(STAGE_DIR)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes, then route the changed nets again
estimate_parasitics -global_routing
# The scan_en tree is constant under both modes' case analysis, which hides its slews from the repair. It is
# repaired with the case analysis lifted, because sign-off judges its slews all the same.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
foreach mode {func shift} value {0 1} {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
}
set_mode func
# On global routes the first sizing step of setup repair swapped some 10,000 cells to faster flavours for a miss
# of a few ps at about 100 ends, which took SLVT to 24% of the cells. Sizing and buffering close such a miss alone.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap
source $::env(FLOW_DIR)/hold_classes.tcl
report_hold_violators $reports/hold_violators.txt
# Hold repair may also take the library's hold buffers, which give twice a small buffer's delay for 1.4 times its
# area, so that an input port's path is padded by two cells rather than four. No other repair takes them.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
source $::env(FLOW_DIR)/port_buffers.tcl
place_port_buffers $::env(PORT_WIRE_LIMIT)
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement -verbose

# Detailed routing starts only near closure, since a far miss at global route is not won back after it.
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
puts [format "global route: worst setup slack %.1f ps" $worst]
write_db $reports/global_route.odb
if {$worst < -$::env(ROUTE_SLACK_LIMIT)} {
    source $::env(FLOW_DIR)/report.tcl
    error "setup misses by [format %.1f [expr {-$worst}]] ps at global route, more than the limit of $::env(ROUTE_SLACK_LIMIT) ps"
}

# detailed route and antennas
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antenna_count"
global_connect

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
report_hold_buffers $::env(STAGE_DIR)/hold_buffers.txt

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
read_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
source $::env(FLOW_DIR)/report.tcl
