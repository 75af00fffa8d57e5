# the trunk runs north from the clock pin to the die center, and the arms of the H-tree stand in the two bank
# channels, between the facing pin edges of each pair of window banks
set bank_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    lappend bank_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set bank_edges [lsort -integer $bank_edges]
set arm_xs [list [expr {([lindex $bank_edges 1] + [lindex $bank_edges 2]) / 2}] \
    [expr {([lindex $bank_edges 5] + [lindex $bank_edges 6]) / 2}]]
set tap_offset [expr {([$die yMax] - [$die yMin]) / 4}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# The root drives the trunk and the cross bar of the H as one net, since a buffer at the die center would cost a
# whole stage of the insertion budget for no gain in balance. Beside each arm, a second buffer drives the SRAM clocks
# of its side, a tree level ahead of the taps, so that the gate's own delay does not cost the SRAMs their lead over
# the registers and the arms keep their load.
set trunk [clock_net clock_trunk]
set trunk_cells [list [clock_buffer clock_root $pin_x [expr {[$core yMin] + 2 * $dbu}] $clock_net $trunk]]
set trunk_nets [list $trunk]
set taps {}
set sram_legs {}
foreach side {west east} sign {-1 1} arm_x $arm_xs {
    set leg [clock_net clock_leg_$side]
    lappend trunk_nets $leg
    lappend trunk_cells [clock_buffer clock_arm_$side $arm_x $middle_y $trunk $leg]
    foreach level {south north} level_sign {-1 1} {
        set tap [clock_net clock_tap_${side}_$level]
        lappend trunk_cells [clock_buffer clock_tap_buffer_${side}_$level $arm_x [expr {$middle_y + $level_sign * $tap_offset}] $leg $tap]
        dict set taps [list $sign $level_sign] $tap
    }
    set sram_leg [clock_net clock_sram_leg_$side]
    lappend trunk_nets $sram_leg
    lappend trunk_cells [clock_buffer clock_sram_arm_$side $arm_x $middle_y $trunk $sram_leg]
    dict set sram_legs $side $sram_leg
}

# registers and clock gates by quadrant
proc tap_key {x y} {
    list [expr {$x < $::middle_x ? -1 : 1}] [expr {$y < $::middle_y ? -1 : 1}]
}

# SRAM clock gates by side
set sram_split {x west east}
