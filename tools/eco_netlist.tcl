# the release's synthesized netlist takes on the patched synthesis, which shows the patch's cones by name
source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(ECO_BASE_NETLIST)
link_design $::env(DESIGN)

source $::env(ECO_DIR)/dump.tcl
eco_dump $::env(ECO_OUT)/base.txt

update_netlist $::env(ECO_NEW_NETLIST)
eco_dump $::env(ECO_OUT)/patched.txt
