# planted fault for the spare check with places: in a copy of the placed design, the list is written with every
# spare's place, then the first spare buffer moves one site east, the first spare NOR2 is flipped and the first
# spare XOR2 takes a register output on one input, once dont_touch is taken off them and off its tie net
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

set block [ord::get_db_block]
set list [open $::env(STAGE_DIR)/spare_places.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        puts $list "$name [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
    if {![info exists source] && [string match u_sequencer.* $name] && [$inst findITerm QN] ne "NULL"} {
        set source [[$inst findITerm QN] getNet]
    }
}
close $list

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists moved] && [string match spare_*_buf_1 $name]} {
        set moved $name
        $inst setDoNotTouch 0
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
    } elseif {![info exists flipped] && [string match spare_*_nor2_1 $name]} {
        set flipped $name
        $inst setDoNotTouch 0
        lassign [$inst getLocation] x y
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        $inst setLocation $x $y
    } elseif {![info exists rewired] && [string match spare_*_xor2_1 $name]} {
        set rewired $name
        $inst setDoNotTouch 0
        set input [$inst findITerm A]
        [$input getNet] setDoNotTouch 0
        $input disconnect
        $input connect $source
    }
}
puts "planted: $moved moved, $flipped flipped, $rewired used"

set ::env(SPARE_LIST) $::env(STAGE_DIR)/spare_places.txt
source $::env(FLOW_DIR)/spare_check.tcl
