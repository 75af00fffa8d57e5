# scan chains, stitched by location after global placement
#
# Every scan flop has QN alone, so each stage inverts and scan_out shows scan_in inverted
# where a chain is odd in length. The chain report gives the count.

set block [ord::get_db_block]

# net and clock queries
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_out]
                $iterm connect $net
            }
            return $net
        }
    }
}

# A clock gate is passed through its clock pin, a buffer or inverter through its one input.
proc clock_port {net} {
    set name [$net getName]
    if {[dict exists $::clock_ports $name]} {
        return [dict get $::clock_ports $name]
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$port eq "" && $driver ne ""} {
        set inputs [signal_inputs $driver]
        set clock_inputs {}
        foreach iterm $inputs {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend clock_inputs $iterm
            }
        }
        if {[llength $clock_inputs] == 1} {
            set port [clock_port [[lindex $clock_inputs 0] getNet]]
        } elseif {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set port [clock_port [[lindex $inputs 0] getNet]]
        }
    }
    dict set ::clock_ports $name $port
    return $port
}

proc is_first_stage {inst} {
    string match {*sync.first_stage*} [$inst getName]
}

# the flop that a synchronizer's first stage feeds, directly or through one inverter or buffer
proc second_stage {inst} {
    set nets [list [output_net $inst]]
    foreach iterm [[output_net $inst] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [llength [signal_inputs $load]] == 1} {
            lappend nets [output_net $load]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $::domain_of [[$iterm getInst] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# Synthesis names a register with a synchronous reset after its cell type, $_SDFF_ and its variants.
proc has_reset {inst} {
    string match {*$_SDFF*} [$inst getName]
}

# Units run in horizontal bands, west to east in even bands and back in odd ones. A band height of
# about sqrt(3 * area / flops) gives the shortest path at the region's flop density.
proc serpentine {units} {
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 1]
        lappend ys [lindex $unit 2]
    }
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
    set band [expr {sqrt(3.0 * $width * $height / [llength $units])}]

    set keyed {}
    foreach unit $units {
        lassign $unit members x y
        set row [expr {int(($y - $bottom) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }

    # no chain starts or ends on a synchronizer's first stage
    if {[is_first_stage [lindex $ordered 0 0]]} {
        set ordered [lreplace $ordered 0 1 [lindex $ordered 1] [lindex $ordered 0]]
    }
    if {[is_first_stage [lindex $ordered end end]]} {
        set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
    }
    return [concat {*}$ordered]
}

# scan flops by clock port
set ::clock_ports [dict create]
set ::domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    # a falling-edge flop would copy its neighbour within one cycle and needs a place at the head of a chain
    if {[string match SDFL* [$master getName]]} {
        error "scan: [$inst getName] is a falling-edge flop, which the chain order does not provide for"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set port [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
    if {$port ni {clk_core clk_fabric}} {
        error "scan: [$inst getName] is clocked from '$port', not from clk_core or clk_fabric"
    }
    dict set ::domain_of [$inst getName] $port
    lappend flops $inst
}

# each synchronizer pair goes into its chain as one unit, its first stage ahead
set followers [dict create]
foreach inst $flops {
    if {![is_first_stage $inst]} continue
    set follower [second_stage $inst]
    if {$follower ne "" && [dict get $::domain_of [$follower getName]] eq [dict get $::domain_of [$inst getName]]} {
        dict set followers [$follower getName] [$inst getName]
    }
}
set units {clk_core {} clk_fabric {}}
foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $followers $name]} continue
    set members [list $inst]
    dict for {follower leader} $followers {
        if {$leader eq $name} {
            lappend members [$block findInst $follower]
        }
    }
    lassign [$inst getLocation] x y
    dict lappend units [dict get $::domain_of $name] [list $members $x $y]
}

# chain order: clk_core in strips of equal flop count from west to east, clk_fabric in the last
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set core_chains [expr {$chain_count - 1}]
set core_total [expr {[llength $flops] - [llength [lsearch -all [dict values $::domain_of] clk_fabric]]}]
set chains {}
set strip {}
set filled 0
foreach unit [lsort -integer -index 1 [dict get $units clk_core]] {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {$filled >= round(double([llength $chains] + 1) * $core_total / $core_chains)} {
        lappend chains [serpentine $strip]
        set strip {}
    }
}
lappend chains [serpentine [dict get $units clk_fabric]]

# Every chain ends on a register with a synchronous reset, so that scan_out is known once the engine has been
# reset. Only a few registers have one, so a chain that does not end on one takes the nearest of its clock.
set ends [lmap chain $chains {lindex $chain end}]
for {set index 0} {$index < [llength $chains]} {incr index} {
    set last [lindex $chains $index end]
    if {[has_reset $last]} continue
    lassign [$last getLocation] x y
    set nearest ""
    foreach inst $flops {
        if {![has_reset $inst] || $inst in $ends} continue
        if {[dict get $::domain_of [$inst getName]] ne [dict get $::domain_of [$last getName]]} continue
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "scan: no register with a reset is left to end chain $index on"
    }
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $nearest}]
    lset chains $index end+1 $nearest
    lset ends $index $nearest
}
if {[llength $chains] != $chain_count} {
    error "scan: [llength $chains] chains built for $chain_count scan inputs"
}

# stitching
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set report [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-11s %7s %11s %9s  %-50s %s" chain clock length inversions "wire (um)" "first flop" "last flop"]

for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    if {[is_first_stage [lindex $chain 0]] || [is_first_stage [lindex $chain end]]} {
        error "scan: chain $index starts or ends on a synchronizer's first stage"
    }
    if {![has_reset [lindex $chain end]]} {
        error "scan: chain $index ends on [[lindex $chain end] getName], which has no reset"
    }
    set wire 0
    set location [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set location [list [$location xMin] [$location yMin]]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $inst]
        lassign $location x y
        set location [$inst getLocation]
        set wire [expr {$wire + abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    }

    # The RTL ties scan_out low, through a port buffer or straight from a tie cell. The tie goes,
    # the buffer is kept or a new one is placed by the pin.
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver [driver_of $port_net]
    set buffer ""
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set buffer $driver
        set constant [[lindex [signal_inputs $buffer] 0] getNet]
        set tie [driver_of $constant]
        if {$tie eq "" || ![string match CORE_TIE* [[$tie getMaster] getType]]} {
            error "scan: scan_out\[$index\] is buffered from [$constant getName], which is no constant"
        }
        [lindex [signal_inputs $buffer] 0] disconnect
        if {[load_count $constant] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $constant
        }
    } elseif {$driver ne "" && [string match CORE_TIE* [[$driver getMaster] getType]] && [load_count $port_net] == 1} {
        odb::dbInst_destroy $driver
    } elseif {$driver ne ""} {
        error "scan: scan_out\[$index\] is driven by [$driver getName], not by a constant"
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        set pin [$port getBBox]
        set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        $buffer setLocation $x [$core yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $port_net
    }
    [lindex [signal_inputs $buffer] 0] connect $previous

    set clock [dict get $::domain_of [[lindex $chain 0] getName]]
    puts $report [format "%-6d %-11s %7d %11d %9.0f  %-50s %s" $index $clock [llength $chain] [llength $chain] \
        [expr {double($wire) / $dbu}] \
        [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
}
close $report

# Stitching leaves the SE pins as they are, so scan_en keeps the buffer tree that the timing-driven
# placement gave it, and repair_design checks its slews next.
puts "scan: $chain_count chains stitched, [llength $flops] flops, report in $::env(STAGE_DIR)/scan_chains.txt"
