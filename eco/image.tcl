# close picture of the change: used spares and changed nets highlighted over the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

# area around the used spares and the cells that the changed nets join
set xs {}
set ys {}
set spare_xs {}
set spare_ys {}
set spares {}
foreach name [split [string trim [read [set handle [open $::env(IMAGE_SPARES)]]]] "\n"] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend spare_xs $x
    lappend spare_ys $y
    select -type Inst -name $name -highlight 1
    lappend spares [list $x $y $name]
}
close $handle
foreach name [split [string trim [read [set handle [open $::env(IMAGE_NETS)]]]] "\n"] {
    select -type Net -name $name -highlight 0
    set net [$block findNet $name]
    if {[string match spare_* $name] || [llength [$net getITerms]] > 12} continue
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
close $handle
set margin [expr {5 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
puts "picture area $area um"

# each used spare named above its cell, staggered so that the names of neighbours in one row stay apart
set level 0
foreach spare [lsort -real -index 0 $spares] {
    lassign $spare x y name
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set label_x [expr {double([$box xMin]) / $dbu}]
    set label_y [expr {double([$box yMax]) / $dbu + 0.4 + 1.1 * $level}]
    add_label -position [list $label_x $label_y] -anchor "bottom left" -color yellow -size 11 \
        [string map {spare_ {}} $name]
    set level [expr {($level + 1) % 4}]
}
gui::fit
set close_margin [expr {6 * $dbu}]
set close [list [expr {double([tcl::mathfunc::min {*}$spare_xs] - $close_margin) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$spare_ys] - $close_margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$spare_xs] + $close_margin) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$spare_ys] + $close_margin) / $dbu}]]
save_image -area $close -width $::env(IMAGE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_CLOSE_FILE)
save_image -area $area -width $::env(IMAGE_WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
exit
