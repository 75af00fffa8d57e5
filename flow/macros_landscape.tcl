# window banks under the north strip, as two facing pairs
lassign [size_of fakeram7_256x256] bank_width bank_height
set banks [instances_of fakeram7_256x256]
set ordered [lsort -command {apply {{a b} {
    regexp {r(\d+)_q(\d+)} [$a getName] -> row_a slot_a
    regexp {r(\d+)_q(\d+)} [$b getName] -> row_b slot_b
    expr {$row_a != $row_b ? $row_a - $row_b : $slot_a - $slot_b}
}}} $banks]
set channel $::env(BANK_CHANNEL)
set gap $::env(SEQUENCER_GAP)
set row_width [expr {4 * $bank_width + 2 * $channel + $gap}]
set bank_x [snap [expr {$margin + ($core_width - $row_width) / 2}] $site_width]
set bank_y [expr {$margin + $core_height - $::env(NORTH_STRIP) - $bank_height}]
set steps [list 0 [expr {$bank_width + $channel}] [expr {$bank_width + $gap}] [expr {$bank_width + $channel}]]
foreach bank $ordered step $steps orientation {MY R0 MY R0} {
    set bank_x [expr {$bank_x + $step}]
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation $orientation
}

# current-block RAMs in a column on the west, pins facing east
lassign [size_of fakeregfile_64x64] current_width current_height
set current_y [expr {$margin + $core_height - $::env(NORTH_STRIP) - $current_height}]
foreach ram [instances_of fakeregfile_64x64] {
    place_macro -macro_name [$ram getName] -location [list [expr {$margin + $::env(CURRENT_COLUMN_X)}] $current_y] -orientation MY
    set current_y [expr {$current_y - $current_height - $::env(CURRENT_COLUMN_GAP)}]
}

# vector RAMs in the north-east, on the east edge with pins facing west
lassign [size_of fakeram_256x64] vector_width vector_height
set vector_y [expr {$margin + $core_height - $::env(NORTH_STRIP) - $vector_height}]
foreach ram [instances_of fakeram_256x64] {
    place_macro -macro_name [$ram getName] -location [list [expr {$margin + $core_width - $vector_width}] $vector_y] -orientation R0
    set vector_y [expr {$vector_y - $vector_height - $::env(CURRENT_COLUMN_GAP)}]
}
