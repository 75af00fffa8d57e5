source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(STAGE_DIR)

# start cells: places and status, to lock them and to prove afterwards that none moved
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# The port budgets count from one register's clock arrival, the one nearest the mean at both corners. New
# sinks stay off that register's leaf net, or its arrival moves and another register, with another latency,
# becomes the reference of every port budget.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(FLOW_DIR)/modes.tcl
set reference_nets {}
foreach setting [list $::core $::fabric] {
    set pin_name [get_full_name [lindex $setting 3]]
    set reference [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    lappend reference_nets [[[$reference findITerm CLK] getNet] getName]
    puts "eco: port budgets count from $pin_name on [lindex $reference_nets end]"
}

global_route -start_incremental

# the patch's cones
set ::env(ECO_APPLY_MODE) layout
source $::env(ECO_DIR)/apply.tcl

# a buffer beside the pin of each input whose wire to its port buffer is longer than the limit
# The timing model lumps a port's wire into one pin capacitance, which reads late on a long wire.
proc pin_location {bterm} {
    set box [$bterm getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    return [list $x $y]
}

set pin_limit [expr {$::env(ECO_PIN_WIRE_LIMIT) * $dbu}]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    lassign [pin_location $bterm] pin_x pin_y
    set far 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] ok x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far <= $pin_limit} continue
    set port_name [$bterm getName]
    set buffer [new_cell eco_pin_[regsub -all {[^A-Za-z0-9_]} $port_name _] $::env(ECO_PIN_BUFFER)]
    set output [new_net eco_n_pin_[regsub -all {[^A-Za-z0-9_]} $port_name _]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set pin_cells [$buffer getName] $port_name
    puts [format "eco: pin buffer on %s, whose wire ran %.1f um" $port_name [expr {$far / double($dbu)}]]
}

# A new cell starts at the mean of the drivers of its inputs and the loads of its outputs, a pin buffer at its
# pin, so that it sits by the late nets that it loads. Nets of more than a few pins (reset, scan enable) are left
# out, since their drivers lie far off.
proc mean_place {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $::env(ECO_PLACE_FANOUT)} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            if {[$iterm isInputSignal] ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            lassign [dict get $placed [$cell getName]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict map {name entry} $start {lrange $entry 0 1}]
foreach {name port_name} $pin_cells {
    dict set placed $name [pin_location [$block findBTerm $port_name]]
}
# cells that connect to the release take their place from it alone, the others from new cells placed before
set anchors $placed
foreach inst $added {
    if {[dict exists $placed [$inst getName]]} continue
    set place [mean_place $inst $anchors]
    if {$place ne ""} {
        dict set placed [$inst getName] $place
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {[dict exists $placed [$inst getName]]} continue
        set place [mean_place $inst $placed]
        if {$place ne ""} {
            dict set placed [$inst getName] $place
        }
    }
}
foreach inst $added {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# clock and scan: each new register takes the clock net of the nearest register on its clock in the release,
# and goes into that register's chain just ahead of it
set base_clock [dict create]
foreach {name fields} $base_cell {
    foreach pin [lrange $fields 1 end] {
        lassign [split $pin |] pin_name direction net
        if {$pin_name eq "CLK" && $direction eq "in"} {
            dict lappend base_clock $net $name
        }
    }
}

set scan_report {}
foreach inst $registers {
    set clock [dict get $clocked [$inst getName]]
    lassign [$inst getLocation] x y
    set nearest ""
    foreach name [dict get $base_clock $clock] {
        if {[string match {*sync.first_stage*} $name] || [string match {*sync.second_stage*} $name]} continue
        set other [$block findInst $name]
        if {$other eq "NULL" || [$other findITerm SI] eq "NULL" || $other in $registers} continue
        if {[[[$other findITerm CLK] getNet] getName] in $reference_nets} continue
        set previous [driver_iterm [[$other findITerm SI] getNet]]
        if {$previous ne "" && [string match {*sync.first_stage*} [[$previous getInst] getName]]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $other
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "eco: no register of the release on clock net $clock for [$inst getName]"
    }
    [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend scan_report [list [$inst getName] [$nearest getName] [[[$inst findITerm CLK] getNet] getName]]
    puts "eco: [$inst getName] clocked by [[[$inst findITerm CLK] getNet] getName], scanned ahead of [$nearest getName]"
}
global_connect

# legal places for the new cells alone
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setPlacementStatus [lindex [dict get $start $name] 3]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        error "eco: start cell $name moved"
    }
}
check_placement -verbose

# the touched nets lose their wires and are routed again
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach item $scan_report {
    set net [[[$block findInst [lindex $item 1]] findITerm SI] getNet]
    dict set touched [$net getName] $net
}
foreach name $released_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
    error "eco: $antenna_count antenna violations after routing"
}

# Timing on the extracted wires, and repair of the ECO's own nets alone: the start cells keep their size and place,
# and the nets that the ECO did not touch keep their wires.
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        if {[$inst isDoNotTouch]} {
            lappend held_cells [$inst getName]
        }
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
    } elseif {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
source $::env(ECO_REPAIR_SCRIPT)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        $inst setDoNotTouch [expr {$name in $held_cells}]
        $inst setPlacementStatus [lindex [dict get $start $name] 3]
    } elseif {![dict exists $before $name]} {
        lappend added $inst
        puts "eco: repair added $name ([[$inst getMaster] getName])"
    }
}
foreach net [$block getNets] {
    if {[$net getName] ni $held_nets} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        error "eco: repair moved start cell $name"
    }
}
set antenna_count [check_antennas -report_file $reports/antenna_repaired.rpt]
if {$antenna_count > 0} {
    error "eco: $antenna_count antenna violations after repair"
}

global_connect
write_db $reports/$::env(DESIGN).odb
write_def $reports/$::env(DESIGN).def

source $::env(ECO_DIR)/chains.tcl
eco_trace_chains $reports/scan_chains.txt

# what the stage changed
set record [open $reports/eco_cells.txt w]
foreach inst $added {
    puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach item $swept {
    puts $record "removed\t[lindex $item 0]\t[lindex $item 1]"
}
foreach item $scan_report {
    puts $record "scan\t[join $item \t]"
}
puts $record "touched\t[dict size $touched]"
close $record
