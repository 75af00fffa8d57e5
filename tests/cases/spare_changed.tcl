# planted fault for the spare check: in a copy of the placed design, the first spare NAND2 removed and the first
# spare inverter resized, once dont_touch is taken off them and off the tie net of the NAND2
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists removed] && [string match spare_*_nand2_1 $name]} {
        set removed $name
        $inst setDoNotTouch 0
        [[$inst findITerm A] getNet] setDoNotTouch 0
        odb::dbInst_destroy $inst
    } elseif {![info exists resized] && [string match spare_*_inv_1 $name]} {
        set resized $name
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
    }
}
puts "planted: $removed removed, $resized resized"

source $::env(FLOW_DIR)/spare_check.tcl
