# synthesis of the flat netlist at the slow corner
set out $::env(SYNTH_DIR)
set_thread_count $::env(FLOW_THREADS)

foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty -dont_use $::env(DONT_USE_CELLS) $lib
}

# parameters of the top, for sizing runs only; the committed design takes the RTL's defaults
set parameters [lmap setting $::env(SYNTH_PARAMETERS) {list -parameter $setting}]
read_rtl -top $::env(DESIGN) {*}[concat {*}$parameters] {*}[lmap dir $::env(RTL_INCLUDES) {list -include $dir}] {*}$::env(RTL_FILES)

# registers stay one to one with the RTL, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n ahb_hresetn}

read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN).v
