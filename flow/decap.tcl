source $::env(FLOW_DIR)/load.tcl
read_db $::env(CTS_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set bin [expr {int($::env(DECAP_BIN) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set fill $::env(DECAP_FILL)
set margin $::env(DECAP_MARGIN)
set prefixes $::env(DECAP_UNITS)

# decap cells, widest first
set decaps {}
foreach name $::env(DECAP_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "decap cell $name is not in the libraries"
    }
    lappend decaps $master
}
set decaps [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $decaps]

# weight of each bin: share of its registers in the SAD array and the decision unit
# Only registers and clock gates keep their unit's name after synthesis, so the share is taken among those.
set unit_area [dict create]
set placed_area [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
            break
        }
    }
    if {[string first . [$inst getName]] < 0} continue
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $placed_area $key]} {
        dict set placed_area $key 0.0
    }
    dict set placed_area $key [expr {[dict get $placed_area $key] + $area}]
    foreach prefix $prefixes {
        if {[string match $prefix [$inst getName]]} {
            if {![dict exists $unit_area $key]} {
                dict set unit_area $key 0.0
            }
            dict set unit_area $key [expr {[dict get $unit_area $key] + $area}]
            break
        }
    }
}
if {[llength $clock_cells] == 0} {
    error "no clock tree cells found; the clock tree stage must come first"
}
if {[dict size $unit_area] == 0} {
    error "no cells match $prefixes"
}

# rows next to a clock cell count as fully weighted, over one bin to either side
set clock_spans [dict create]
foreach inst $clock_cells {
    set box [$inst getBBox]
    dict lappend clock_spans [$box yMin] [list [expr {[$box xMin] - $bin}] [expr {[$box xMax] + $bin}]]
}

proc gap_weight {x0 x1 y} {
    global bin unit_area placed_area clock_spans
    if {[dict exists $clock_spans $y]} {
        foreach span [dict get $clock_spans $y] {
            lassign $span low high
            if {$x1 > $low && $x0 < $high} {
                return 1.0
            }
        }
    }
    set key [list [expr {($x0 + $x1) / 2 / $bin}] [expr {$y / $bin}]]
    if {![dict exists $unit_area $key]} {
        return 0.0
    }
    return [expr {[dict get $unit_area $key] / [dict get $placed_area $key]}]
}

# occupied spans of each row, macros with their halo included
set halo [expr {int($::env(MACRO_HALO) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set taken [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {![$inst isPlaced]} continue
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# decaps in the free stretches, a share of each stretch by its weight, packed against its left neighbor
# The rest of each stretch stays free for the repair buffers of the routing stage.
set count 0
set area 0.0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set spans {}
    if {[dict exists $taken $y]} {
        set spans [dict get $taken $y]
    }
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$y < $my1 && [$row_box yMax] > $my0} {
            lappend spans [list $mx0 $mx1]
        }
    }
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set spans [lsort -integer -index 0 $spans]
    set x [$row_box xMin]
    foreach span $spans {
        lassign $span start end
        if {$start > [$row_box xMax]} {
            set start [$row_box xMax]
        }
        if {$start > $x} {
            set sites [expr {($start - $x) / $site_width - 2 * $margin}]
            set weight [gap_weight $x $start $y]
            set budget [expr {int($sites * $fill * $weight)}]
            set position [expr {$x + $margin * $site_width}]
            foreach master $decaps {
                set width [expr {[$master getWidth] / $site_width}]
                while {$budget >= $width} {
                    set inst [odb::dbInst_create $block $master decap_$count]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $position $y
                    $inst setPlacementStatus PLACED
                    incr count
                    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
                    incr position [$master getWidth]
                    incr budget -$width
                }
            }
        }
        if {$end > $x} {
            set x $end
        }
        if {$x >= [$row_box xMax]} break
    }
}
global_connect
check_placement -verbose

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set area [expr {$area / $dbu / $dbu}]
set summary [open $::env(STAGE_DIR)/decap.txt w]
puts $summary [format "decap cells %d" $count]
puts $summary [format "decap area %.1f um2" $area]
puts $summary [format "decap share of the core %.2f%%" [expr {100.0 * $area / $core_area}]]
puts $summary [format "clock tree cells weighted %d" [llength $clock_cells]]
close $summary
puts [format "decap: %d cells, %.1f um2" $count $area]

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
