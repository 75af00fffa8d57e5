# planted fault for the flow checks: in a copy of the placed design, the first spare flop taken into use as a fix
# would (D on a register output, QN driving the inverter beside it) but with its clock left on the tie net
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists flop] && [string match spare_*_sdfh_1 $name]} {
        set flop $inst
    }
    if {![info exists source] && [string match u_sequencer.* $name] && [$inst findITerm QN] ne "NULL"} {
        set source [[$inst findITerm QN] getNet]
    }
}
regexp {^(spare_c[0-9]+)_} [$flop getName] -> cluster
set inverter [$block findInst ${cluster}_inv_1]

# The tie net and the inverter are dont_touch, which would stop the rewiring.
set low [[$flop findITerm D] getNet]
$low setDoNotTouch 0
$inverter setDoNotTouch 0

set data [$flop findITerm D]
$data disconnect
$data connect $source
set output [odb::dbNet_create $block [$flop getName]_qn]
[$flop findITerm QN] connect $output
set load [$inverter findITerm A]
$load disconnect
$load connect $output

set out [open $::env(STAGE_DIR)/planted.txt w]
puts $out "[$flop getName] [$low getName]"
close $out
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
