# both modes with the built tree: func on the session's corners, shift on scenes of its own
# The first named mode takes over the constraints read before the tree and drops them, so the port budgets are
# read afresh against the mean arrival of the tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_mode func
