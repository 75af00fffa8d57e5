# repair on extracted wires, by the layout tool's own command: setup and hold to the flow's margins and the
# electrical limits, rounds undone where they make things worse
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) -skip_layers \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
