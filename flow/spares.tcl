# spare cells for fixes in metal alone, in clusters on a grid and beside the control logic
# They come after the scan stitch, which would otherwise take the spare flops into its chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {master} {
    expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# cells of a cluster
# Scan flops are barred from synthesis and repair because the floorplan swaps them in, so the spare flop is
# taken in spite of DONT_USE_CELLS. Every other spare must be a cell that repair may use too.
set cluster_cells {}
set cluster_width 0
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    if {![regexp {^([A-Z0-9]+?)x[12]_ASAP7_75t_R$} $name -> function]} {
        error "spares: $name is not an RVT cell of drive 1 or 2"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name] && ![is_scan_flop $master]} {
            error "spares: $name is barred by DONT_USE_CELLS ($pattern)"
        }
    }
    lappend cluster_cells [string tolower $function] $master $count
    incr cluster_width [expr {$count * [$master getWidth]}]
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "spares: no tie cell $::env(SPARE_TIE_CELL)"
}
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
incr cluster_width [$tie_master getWidth]
set row_height [$tie_master getHeight]

# the spare flop is the design's own scan cell, the RVT size used most
set scan_use [dict create]
set standard_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    incr standard_cells
    if {[is_scan_flop $master] && [string match *_R [$master getName]]} {
        dict incr scan_use [$master getName]
    }
}
set design_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_use] 0]
foreach {function master count} $cluster_cells {
    if {[is_scan_flop $master] && [$master getName] ne $design_flop} {
        error "spares: the design's RVT scan flop is mostly $design_flop, not [$master getName]"
    }
}

# keep-outs: macro halos, the north strip and the pin margin along the die edges
set die [$block getDieArea]
set core [$block getCoreArea]
set edge [expr {round($::env(SPARE_EDGE_MARGIN) * $dbu)}]
set allowed [list [expr {max([$core xMin], [$die xMin] + $edge)}] [expr {max([$core yMin], [$die yMin] + $edge)}] \
    [expr {min([$core xMax], [$die xMax] - $edge)}] \
    [expr {min([$core yMax] - round($::env(NORTH_STRIP) * $dbu), [$die yMax] - $edge)}]]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A cluster is one row of cells centred on its point.
proc is_free {x y} {
    set x0 [expr {$x - $::cluster_width / 2}]
    set x1 [expr {$x0 + $::cluster_width}]
    set y0 [expr {$y - $::row_height / 2}]
    set y1 [expr {$y0 + $::row_height}]
    lassign $::allowed left bottom right top
    if {$x0 < $left || $x1 > $right || $y0 < $bottom || $y1 > $top} {
        return 0
    }
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# the free point nearest to x y within a box, searched on a 1 um lattice
proc nearest_free {x y box} {
    lassign $box x0 y0 x1 y1
    set step $::dbu
    set best ""
    for {set i [expr {int(ceil(($x0 - $x) / double($step)))}]} {$x + $i * $step <= $x1} {incr i} {
        for {set j [expr {int(ceil(($y0 - $y) / double($step)))}]} {$y + $j * $step <= $y1} {incr j} {
            set distance [expr {$i * $i + $j * $j}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set px [expr {$x + $i * $step}]
            set py [expr {$y + $j * $step}]
            if {[is_free $px $py]} {
                set best [list $distance $px $py]
            }
        }
    }
    lrange $best 1 2
}

# grid clusters: in each tile, the free point nearest its centre, unless another cluster lies within half a pitch
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set points {}
for {set tile_x [$core xMin]} {$tile_x < [$core xMax]} {incr tile_x $pitch} {
    for {set tile_y [$core yMin]} {$tile_y < [$core yMax]} {incr tile_y $pitch} {
        set box [list $tile_x $tile_y [expr {min($tile_x + $pitch, [$core xMax])}] [expr {min($tile_y + $pitch, [$core yMax])}]]
        set point [nearest_free [expr {$tile_x + $pitch / 2}] [expr {$tile_y + $pitch / 2}] $box]
        if {$point eq ""} continue
        lassign $point x y
        set crowded 0
        foreach other $points {
            lassign $other near other_x other_y
            if {hypot($x - $other_x, $y - $other_y) < $pitch / 2} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend points [list grid $x $y]
        }
    }
}

# unit clusters at the centre of each unit's placed cells, or the free point nearest it
foreach group $::env(SPARE_UNITS) {
    set prefixes [split $group ,]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach prefix $prefixes {
            if {[string match $prefix.* $name]} {
                set box [$inst getBBox]
                incr count
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                break
            }
        }
    }
    if {$count == 0} {
        error "spares: no placed cells of $group"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set point [nearest_free $x $y [list [expr {$x - $pitch}] [expr {$y - $pitch}] [expr {$x + $pitch}] [expr {$y + $pitch}]]]
    if {$point eq ""} {
        error "spares: no free point within a pitch of the centre of $group"
    }
    lappend points [list $group {*}$point]
}

# cells side by side, every input on the cluster's own tie cell, outputs open
# The flops stay free of dont_touch, because the tree builder stops on a dont_touch flop.
set clusters {}
set spares {}
set index 0
foreach point $points {
    lassign $point near x y
    set cluster [format c%02d $index]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm $tie_pin] connect $low
    set members [list $tie]
    foreach {function master count} $cluster_cells {
        for {set number 1} {$number <= $count} {incr number} {
            set inst [odb::dbInst_create $block $master spare_${cluster}_${function}_$number]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend members $inst
        }
    }
    set cursor [expr {$x - $cluster_width / 2}]
    foreach inst $members {
        $inst setLocation $cursor [expr {$y - $row_height / 2}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
        if {![is_scan_flop [$inst getMaster]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    lappend clusters [list $cluster $near $x $y $members $low]
    lappend spares {*}$members
    incr index
}

# tie loads at the slow corner, held to the x1 gates' limit since the tie cell has none of its own
estimate_parasitics -placement
set scene [sta::cmd_scene]
set worst_load 0
set loads {}
foreach entry $clusters {
    set load [expr {[[sta::find_net [[lindex $entry 5] getName]] capacitance $scene max] * 1e15}]
    set worst_load [expr {max($worst_load, $load)}]
    lappend loads $load
    if {$load > $::env(SPARE_TIE_LOAD)} {
        error [format "spares: the tie net of %s carries %.1f fF, over %s fF" [lindex $entry 0] $load $::env(SPARE_TIE_LOAD)]
    }
}

# cluster report and the list that the final stage holds the layout to
set area 0
set report [open $::env(STAGE_DIR)/spares.txt w]
puts $report [format "%-8s %-22s %8s %8s %6s %10s  %s" cluster near "x (um)" "y (um)" cells "tie (fF)" "cells by kind"]
foreach entry $clusters load $loads {
    lassign $entry cluster near x y members
    set kinds [lmap {function master count} $cluster_cells {string cat $count " " $function}]
    puts $report [format "%-8s %-22s %8.2f %8.2f %6d %10.1f  %s" $cluster $near [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [llength $members] $load "[join $kinds {, }], 1 tie"]
}
close $report
set listing [open $::env(STAGE_DIR)/spare_cells.txt w]
foreach inst $spares {
    puts $listing "[$inst getName] [[$inst getMaster] getName]"
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
close $listing
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %d other standard cells, tie load up to %.1f fF" \
    [llength $clusters] [llength $spares] $area [expr {100.0 * [llength $spares] / $standard_cells}] $standard_cells $worst_load]
