# planted fault for the flow checks: the clock pin of one real register moved onto the net of one of the design's
# own low tie cells, in a copy of the placed design
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![info exists register] && [string match u_sequencer.* $name] && [$master findMTerm SI] ne "NULL"} {
        set register $inst
    }
    if {![info exists low] && [string match TIELO* [$master getName]] && ![string match spare_* $name]} {
        set low [[$inst findITerm L] getNet]
    }
}
set clock [$register findITerm CLK]
$clock disconnect
$clock connect $low

set out [open $::env(STAGE_DIR)/planted.txt w]
puts $out "[string map {\\ {}} [$register getName]]/CLK"
close $out
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
