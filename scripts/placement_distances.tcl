source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}
}

# registers that an input port reaches through buffers alone
proc port_registers {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF)} $master]} {
                    dict set found [$inst getName] $inst
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    dict values $found
}

# centre of a macro's pins whose names match
proc pin_group {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "distances: [$inst getName] has no pin $pattern"
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

proc farthest {registers targets} {
    set worst 0.0
    foreach inst $registers {
        set place [centre [$inst getBBox]]
        foreach target $targets {
            set worst [expr {max($worst, [distance $place $target])}]
        }
    }
    return $worst
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend banks $inst
    }
}

# north pin spacing
set north {}
foreach bterm [$block getBTerms] {
    if {[string match ref_* [$bterm getName]] || [string match col_* [$bterm getName]]} {
        lappend north [lindex [centre [$bterm getBBox]] 0]
    }
}
set north [lsort -real $north]
set spacing ""
for {set i 1} {$i < [llength $north]} {incr i} {
    set step [expr {([lindex $north $i] - [lindex $north [expr {$i - 1}]]) / $dbu}]
    if {$spacing eq "" || $step < $spacing} {
        set spacing $step
    }
}
puts [format "north signal pins: %d from %.2f to %.2f um, %.3f um apart at least" [llength $north] \
    [expr {[lindex $north 0] / $dbu}] [expr {[lindex $north end] / $dbu}] $spacing]

# reference input registers to the write pins of every bank
set reference [port_registers ref_tdata*]
set targets [lmap bank $banks {pin_group $bank wd_in*}]
puts [format "reference input registers to the farthest bank write pins: %.1f um (%d registers)" \
    [farthest $reference $targets] [llength $reference]]

# co-located input registers to the co-located RAM
set colocated [port_registers col_data*]
set ram [$block findInst u_vectors.u_colocated_ram.u_ram]
puts [format "co-located input registers to the co-located RAM's write pins: %.1f um (%d registers)" \
    [farthest $colocated [list [pin_group $ram wd_in*]]] [llength $colocated]]

# decision unit to the bank address pins
set decision {}
foreach inst [$block getInsts] {
    if {[string match u_decision.* [$inst getName]]} {
        lappend decision $inst
    }
}
set xs [lmap inst $decision {lindex [centre [$inst getBBox]] 0}]
set ys [lmap inst $decision {lindex [centre [$inst getBBox]] 1}]
set middle [list [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}] \
    [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]]
set addresses [lmap bank $banks {pin_group $bank addr_in*}]
set from_middle 0.0
foreach target $addresses {
    set from_middle [expr {max($from_middle, [distance $middle $target])}]
}
puts [format "decision unit to the farthest bank address pins: %.1f um from the middle of its cells, %.1f um from its farthest cell" \
    $from_middle [farthest $decision $addresses]]

# clock pin to the farthest sink
set clock_pin [centre [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]]
set worst 0.0
set worst_name ""
set sinks {}
foreach iterm [[$block findNet clk_core] getITerms] {
    set inst [$iterm getInst]
    set gated [expr {[string match ICG* [[$inst getMaster] getName]] ? [[$inst findITerm GCLK] getNet] : "NULL"}]
    if {$gated ne "NULL"} {
        lappend sinks {*}[lmap load [$gated getITerms] {expr {[$load isInputSignal] || [$load isClocked] ? $load : [continue]}}]
    } elseif {[$iterm isInputSignal] || [$iterm isClocked]} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    set place [centre [$iterm getBBox]]
    set reach [distance $clock_pin $place]
    if {$reach > $worst} {
        set worst $reach
        set worst_name [$iterm getName /]
    }
}
puts [format "clock pin to the farthest clock sink: %.1f um (%s)" $worst $worst_name]
