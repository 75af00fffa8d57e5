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

# Spare flops have their clock pins tied low until a fix uses them, so their clock pins and endpoints are left
# out. Any other pin listed, or a warning without pins, fails.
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
    if {[regexp {unclocked|unconstrained} $header] && [string match spare_* $pin]} {
        incr spare_pins
        continue
    }
    lappend failures "check_setup: $pin, under '$header'"
}
if {$header ne "" && !$listed} {
    lappend failures "check_setup: $header"
}
puts "check_setup: $spare_pins pins of spare flops left out"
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
