# checks of the placed design that CI holds the flow to
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# every endpoint constrained, every port but the untimed ones with a delay
# The timing graph is built first, so that the library warnings of the link stay out of the reports below.
report_wns > /dev/null
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $gaps

# spare flops by state
# A spare is unused while every input sits on a net of a tie cell and no output drives a load. Only the pins of
# unused spare flops are left out below. A used spare flop is a register and must have a clock of its own.
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set unused_flops [dict create]
set used_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![is_tie_net $net]} {
            set used 1
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        dict set unused_flops [$inst getName] 1
        continue
    }
    incr used_flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        lappend failures "used spare flop [$inst getName] has no clock"
    } elseif {[is_tie_net $clock]} {
        lappend failures "used spare flop [$inst getName] has its clock on the tie net [$clock getName]"
    }
}

# Any pin listed but those of unused spare flops, or a warning without pins, fails.
set header ""
set spare_pins 0
foreach line [split $gaps "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s+(\S+)\s*$} $line -> pin]} {
        if {$header ne "" && !$listed} {
            lappend failures "check_setup: $header"
        }
        set header [string trim $line]
        set listed 0
        continue
    }
    set listed 1
    if {[regexp {unclocked|unconstrained} $header] && [dict exists $unused_flops [file dirname $pin]]} {
        incr spare_pins
        continue
    }
    lappend failures "check_setup: $pin, under '$header'"
}
if {$header ne "" && !$listed} {
    lappend failures "check_setup: $header"
}
puts "check_setup: $spare_pins pins of the [dict size $unused_flops] unused spare flops left out, $used_flops spare flops used"
with_output_to_variable ports { check_setup -verbose -no_input_delay -no_output_delay }
puts $ports
foreach line [split $ports "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> port]} continue
    set untimed 0
    foreach pattern $::env(UNTIMED_PORTS) {
        if {[string match $pattern $port]} {
            set untimed 1
        }
    }
    if {!$untimed} {
        lappend failures "port $port has no delay"
    }
}

# macros placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# every supply pin on its net, and each supply net whole from its pins
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(STAGE_DIR)/grid_$net.rpt}]} {
        lappend failures "supply net $net is not connected from its pins to every cell"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "flow checks: [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
