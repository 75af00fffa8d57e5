source $::env(FLOW_DIR)/load.tcl
read_db $::env(ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# fill every gap in the rows
# Filler cells carry only their rails. Decap cells are left out because their first-metal shapes can meet the
# routed wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# the port-buffer rule on the layout that is handed off (flow/port_buffers.tcl)
source $::env(FLOW_DIR)/port_buffers.tcl
check_port_buffers final $::env(STAGE_DIR)/port_buffers.txt

# Every spare must reach the GDS, so the stage stops before writing a layout that lost or changed one.
source $::env(FLOW_DIR)/spare_check.tcl

# views for sign-off and hand-off
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN).spef

# The shift scenes must exist before the SPEF is read, or they are timed without wires.
source $::env(FLOW_DIR)/modes.tcl
read_spef $::env(STAGE_DIR)/$::env(DESIGN).spef
write_sdc $::env(STAGE_DIR)/$::env(DESIGN).sdc
source $::env(FLOW_DIR)/report.tcl
