# the netlist step alone on the placed release 1.0, for a quick proof against the patched RTL
# Before the tree, the clock nets still have the synthesized names, and the new registers take them as they are.
# Their scan pins are left as the release's flops have them before stitching.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START_DB)

set ::env(ECO_APPLY_MODE) layout
source $::env(ECO_DIR)/apply.tcl
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $registers {
    set clock [$block findNet [dict get $clocked [$inst getName]]]
    if {$clock eq "NULL"} {
        error "eco: no clock net [dict get $clocked [$inst getName]] for [$inst getName]"
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
}
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v
