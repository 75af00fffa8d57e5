# The trunk runs north from the clock pin to a buffer at the die center, which drives the cross bar of the H up and
# down the center line to an arm buffer at each quarter point of the height. The arms run west and east to a branch
# buffer, and each branch runs north and south to a tap at each eighth point of the height.
# The clock pin lies on the cross bar's line, so without the center buffer the south arm hangs on the trunk 150 um
# before the north one. Sign-off's extraction then put the north arm 38 ps after the south one at the fast corner,
# and the north registers behind input ports missed hold by 4.3 ps. With taps at the quarter points alone, the
# south-west tap held over half of the registers behind four levels of the tree builder's buffers and reached
# 360 ps, hence the branches.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set die_bottom [$die yMin]
set die_height [expr {[$die yMax] - [$die yMin]}]
set arm_offset [expr {$die_height / 4}]
set branch_offset [expr {$die_height / 8}]

# A branch stands in the middle of the span between the center line and the window bank, or the core edge, at its
# arm's height, because the registers of its part can only lie there.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend bank_boxes [$inst getBBox]
    }
}

set trunk [clock_net clock_trunk]
set trunk_cells [list [clock_buffer clock_root $pin_x [expr {[$core yMin] + 2 * $dbu}] $clock_net $trunk]]
set cross_bar [clock_net clock_cross_bar]
lappend trunk_cells [clock_buffer clock_center $middle_x $middle_y $trunk $cross_bar]
set trunk_nets [list $trunk $cross_bar]
set taps {}
set sram_legs {}
foreach level {south north} level_sign {-1 1} {
    set arm_y [expr {$middle_y + $level_sign * $arm_offset}]
    set leg [clock_net clock_leg_$level]
    lappend trunk_nets $leg
    lappend trunk_cells [clock_buffer clock_arm_$level $middle_x $arm_y $cross_bar $leg]
    foreach side {west east} sign {-1 1} {
        set outer [expr {$sign < 0 ? [$core xMin] : [$core xMax]}]
        foreach box $bank_boxes {
            if {$arm_y < [$box yMin] - $halo || $arm_y > [$box yMax] + $halo} continue
            if {$sign < 0 && [$box xMax] <= $middle_x} {
                set outer [expr {max($outer, [$box xMax] + $halo)}]
            } elseif {$sign > 0 && [$box xMin] >= $middle_x} {
                set outer [expr {min($outer, [$box xMin] - $halo)}]
            }
        }
        set branch_x [expr {($outer + $middle_x) / 2}]
        set branch [clock_net clock_branch_${side}_$level]
        lappend trunk_nets $branch
        lappend trunk_cells [clock_buffer clock_branch_buffer_${side}_$level $branch_x $arm_y $leg $branch]
        foreach half {lower upper} half_sign {-1 1} {
            set tap_y [expr {$arm_y + $half_sign * $branch_offset}]
            set band [expr {int(($tap_y - $die_bottom) * 4 / $die_height)}]
            set tap [clock_net clock_tap_${side}_${level}_$half]
            lappend trunk_cells [clock_buffer clock_tap_buffer_${side}_${level}_$half $branch_x $tap_y $branch $tap]
            dict set taps [list $sign $band] $tap
        }
    }
    set sram_leg [clock_net clock_sram_leg_$level]
    lappend trunk_nets $sram_leg
    lappend trunk_cells [clock_buffer clock_sram_arm_$level $middle_x $arm_y $cross_bar $sram_leg]
    dict set sram_legs $level $sram_leg
}

# registers and clock gates by side and by quarter of the height
proc tap_key {x y} {
    set band [expr {min(3, max(0, int(($y - $::die_bottom) * 4 / $::die_height)))}]
    list [expr {$x < $::middle_x ? -1 : 1}] $band
}

# SRAM clock gates by level, the window banks on the north arm
set sram_split {y south north}
