source $::env(FLOW_DIR)/load.tcl
read_def $::env(ECO_ROUTED_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(STAGE_DIR)

# the spliced layout: legal, connected and clean by the router's own rules
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
    error "metal: $faults wiring faults"
}
detailed_route -check_only -output_drc $reports/route_drc.rpt
set violations [llength [lsearch -all -inline [split [read [set handle [open $reports/route_drc.rpt]]] "\n"] {violation type*}]]
close $handle
if {$violations > 0} {
    error "metal: $violations routing violations"
}
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_count > 0} {
    error "metal: $antenna_count antenna violations"
}

source $::env(FLOW_DIR)/port_buffers.tcl
check_port_buffers final $::env(STAGE_DIR)/port_buffers.txt

# every spare of the release present and unmoved, the used ones listed
source $::env(FLOW_DIR)/spare_check.tcl

source $::env(ECO_DIR)/chains.tcl
eco_trace_chains $reports/scan_chains.txt

write_db $reports/$::env(DESIGN).odb
write_def $reports/$::env(DESIGN).def
write_verilog $reports/$::env(DESIGN).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $reports/$::env(DESIGN).spef
source $::env(FLOW_DIR)/modes.tcl
read_spef $reports/$::env(DESIGN).spef
write_sdc $reports/$::env(DESIGN).sdc
source $::env(FLOW_DIR)/report.tcl

# the new paths at both corners, on the extracted wires
set pins {}
foreach spare [split [string trim [read [set handle [open $::env(ECO_USED_SPARES)]]]] "\n"] {
    set inst [$block findInst $spare]
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend pins $spare/D $spare/SI
    }
}
close $handle
set handle [open $reports/new_paths.txt w]
foreach {scene delay} {slow max fast min shift_fast min} {
    foreach pin $pins {
        with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -to $pin -fields {slew capacitance fanout} }
        puts $handle $text
    }
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -through [get_nets eco_n_*] -group_path_count 4 -fields {slew capacitance fanout} }
    puts $handle $text
}
foreach {scene delay} {slow max fast min} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -to [get_ports {res_data[39]}] -fields {slew capacitance} }
    puts $handle $text
}
close $handle
