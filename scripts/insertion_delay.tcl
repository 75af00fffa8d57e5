read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(OWN_CHECK_DEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# parasitics
set spef [expr {[info exists ::env(OWN_CHECK_SPEF)] ? $::env(OWN_CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file isfile $spef] || ![file readable $spef]} {
        error "cannot read the SPEF $spef"
    }
    read_spef $spef
    set parasitics "from $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The limit is in ps, so the constraints must be too. A period read in other units stops the check.
set clock [get_clocks clk_core]
set period [get_property $clock period]
set expected [dict get {1250 800.0 1120 893.0} $::env(SPEED_GRADE)]
if {abs($period - $expected) > 0.5} {
    error "clk_core has a period of $period, not $expected ps"
}

# The timing graph is built first, because a pin property query crashes without it when the parasitics come from a SPEF.
report_wns > /dev/null

# sinks: every clock pin that clk_core reaches through buffers, inverters and clock gates
set port [sta::get_port_pin [get_ports clk_core]]
set origin [get_property $port arrival_max_rise]
set nets [get_nets clk_core]
set drivers [list [get_full_name $port]]
set visited {}
set sinks {}
set strays {}
for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1

    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] eq [get_full_name $port]} continue
        set cell [get_cells -of_objects $pin]
        set onward {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                lappend onward $output
            }
        }
        if {[get_property $pin is_clock]} {
            if {[llength $onward]} {
                set kind "clock gate"
            } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
                set kind SRAM
            } else {
                set kind register
            }
            lappend sinks [list $pin $kind]
        } elseif {![llength $onward]} {
            lappend strays $pin
        }
        foreach output $onward {
            lappend nets {*}[get_nets -of_objects $output]
            lappend drivers [get_full_name $output]
        }
    }
}

set failures {}

# A SPEF that leaves out clock nets would make the tree look fast, so every net of the tree must be in it.
if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            dict set missing $name 1
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || $count != [dict size $missing]} {
        error "cannot read the annotation report of the SPEF"
    }
    set bare [lmap name $drivers {expr {[dict exists $missing $name] ? $name : [continue]}}]
    if {[llength $bare]} {
        lappend failures "[llength $bare] of [llength $drivers] clock nets have no parasitics in $spef,\
            such as the one driven by [lindex $bare 0]"
    }
}

foreach pin $strays {
    lappend failures "clk_core reaches [get_full_name $pin], which is no clock pin"
}

# latency of the rising edge at each sink, late, with the constraints' derates
set rows {}
foreach sink $sinks {
    lassign $sink pin kind
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        lappend rows [join [list unreached $kind [get_full_name $pin]] "\t"]
    } else {
        lappend rows [join [list sink [format %.4f [expr {$arrival - $origin}]] $kind [get_full_name $pin]] "\t"]
    }
}

# The table is written under a temporary name and renamed when complete, so a pass that stops leaves no table.
set table $::env(OWN_CHECK_SINKS)
set channel [open $table.part w]
puts $channel "parasitics\t$parasitics"
foreach failure $failures {
    puts $channel "fail\t$failure"
}
foreach row $rows {
    puts $channel $row
}
puts $channel "end\t[llength $rows]"
close $channel
file rename -force $table.part $table
puts "insertion delay: [llength $rows] sinks written to $table, parasitics $parasitics"
