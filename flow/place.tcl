source $::env(FLOW_DIR)/load.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# cells held to a region during global placement, where the outline names any
set region_cells {}
if {$::env(STREAM_CONTROL_REGION) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block stream_control]
    lassign $::env(STREAM_CONTROL_REGION) x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region stream_control]
    foreach inst [$block getInsts] {
        foreach pattern $::env(STREAM_CONTROL_CELLS) {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                lappend region_cells $inst
                break
            }
        }
    }
    puts "place: [llength $region_cells] cells held to the stream control region $::env(STREAM_CONTROL_REGION)"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

if {[llength $region_cells]} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

if {$::env(SCAN_STITCH) ne ""} {
    source $::env(SCAN_STITCH)
}

source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

# timing at the slow corner for setup and the fast corner for hold
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $::env(STAGE_DIR)/setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $::env(STAGE_DIR)/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $::env(STAGE_DIR)/hold_paths.txt
report_wns -max > $::env(STAGE_DIR)/wns.txt
report_tns -max > $::env(STAGE_DIR)/tns.txt
report_design_area > $::env(STAGE_DIR)/area.txt
