# window banks in two facing pairs, even rows under the north strip and odd rows below them
# A bank's pins lie on its west edge, so the west bank of a pair is mirrored about its vertical axis. Mirroring the
# upper pair about its horizontal axis as well brings its address pins down to those of the lower pair.
lassign [size_of fakeram7_256x256] bank_width bank_height
set upper_y [expr {$margin + $core_height - $::env(NORTH_STRIP) - $bank_height}]
set lower_y [expr {$upper_y - $::env(BANK_ROW_GAP) - $bank_height}]
switch $::env(BANK_ARRANGEMENT) {
    edges {
        set west_x $margin
        set east_x [expr {$margin + $core_width - $bank_width}]
    }
    stacked {
        set west_x [snap [expr {$margin + ($core_width - 2 * $bank_width - $::env(BANK_CHANNEL)) / 2}] $site_width]
        set east_x [expr {$west_x + $bank_width + $::env(BANK_CHANNEL)}]
    }
    default {
        error "BANK_ARRANGEMENT is $::env(BANK_ARRANGEMENT), not edges or stacked"
    }
}
set upper_west [expr {$::env(UPPER_BANKS_MIRRORED) ? "R180" : "MY"}]
set upper_east [expr {$::env(UPPER_BANKS_MIRRORED) ? "MX" : "R0"}]
foreach bank [instances_of fakeram7_256x256] {
    if {![regexp {r(\d+)_q(\d+)} [$bank getName] -> row slot]} {
        error "window bank [$bank getName] has no row and slot in its name"
    }
    set x [expr {$slot == 0 ? $west_x : $east_x}]
    set y [expr {$row == 0 ? $upper_y : $lower_y}]
    set orientation [expr {$row == 0 ? ($slot == 0 ? $upper_west : $upper_east) : ($slot == 0 ? "MY" : "R0")}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# band below the banks
set band_top [expr {$lower_y - 2 * $::env(MACRO_HALO)}]

# current-block RAMs as two columns of two on the west, pins facing east
lassign [size_of fakeregfile_64x64] current_width current_height
set rams [instances_of fakeregfile_64x64]
for {set index 0} {$index < [llength $rams]} {incr index} {
    set column [expr {$index % 2}]
    set level [expr {$index / 2}]
    set x [expr {$margin + $::env(CURRENT_COLUMN_X) + $column * ($current_width + $::env(CURRENT_COLUMN_SPACING))}]
    set y [expr {$band_top - ($level + 1) * $current_height - $level * $::env(CURRENT_COLUMN_GAP)}]
    place_macro -macro_name [[lindex $rams $index] getName] -location [list $x $y] -orientation MY
}

# vector RAMs on the east edge, the co-located one on top toward the col_ pins, pins facing west
lassign [size_of fakeram_256x64] vector_width vector_height
set vector_y [expr {$band_top - $vector_height}]
foreach ram [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x64]] {
    place_macro -macro_name [$ram getName] -location [list [expr {$margin + $core_width - $vector_width}] $vector_y] -orientation R0
    set vector_y [expr {$vector_y - $vector_height - $::env(CURRENT_COLUMN_GAP)}]
}
