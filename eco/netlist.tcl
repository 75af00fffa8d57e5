# the release's synthesized netlist with the patch's cones, which sign-off compares with the layout
source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(ECO_BASE_NETLIST)
link_design $::env(DESIGN)

set ::env(ECO_APPLY_MODE) netlist
source $::env(ECO_DIR)/apply.tcl
write_verilog $::env(ECO_OUT)/$::env(DESIGN).v
