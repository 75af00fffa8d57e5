# constraints of one mode as the timer holds them on the final layout, every value written out
# The port budgets count from the mean clock arrival of the final layout, so the parasitics are read before the
# constraints, as sign-off reads them.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEW_OUT)
