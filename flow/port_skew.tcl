# registers of the port paths near the mean clock arrival
# Sign-off holds each register on a port path within 5% of the period of the mean arrival of its clock's registers,
# at every corner. A leaf net that the tree builder left a stage shallower than its neighbours holds registers that
# come too early, so the leaf gets one buffer after its driver, which moves all of its registers together.

proc port_registers {clock} {
    set clock_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set interfaces {ref_* col_* cur_* res_* ahb_* scan_*}
    set pins [get_fanout -from [get_ports -filter "direction == input" $interfaces] -endpoints_only -flat]
    lappend pins {*}[get_fanin -to [get_ports -filter "direction == output" $interfaces] -startpoints_only -flat]
    set registers {}
    foreach pin $pins {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $clock_pins $cell]} {
            set clock_pin [dict get $clock_pins $cell]
            dict set registers [get_full_name $clock_pin] $clock_pin
        }
    }
    return $registers
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    set at [string first "(clk_core ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        error "port skew: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set period [get_property [get_clocks clk_core] period]
set window [expr {0.05 * $period - $::env(PORT_SKEW_MARGIN)}]
set mean [mean_clock_arrival clk_core slow]
set report [open $::env(STAGE_DIR)/port_skew.txt w]
puts $report "clk_core at the slow corner: mean arrival [format %.1f $mean] ps, window +-[format %.1f $window] ps"

set early_nets {}
set late 0
set registers [port_registers clk_core]
dict for {name pin} $registers {
    set arrival [clock_arrival $pin]
    if {$arrival > $mean + $window} {
        puts $report "late  $name [format %.1f $arrival]"
        incr late
    } elseif {$arrival < $mean - $window} {
        set net [get_nets -of_objects $pin]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        puts $report "early $name [format %.1f $arrival] on [get_full_name $net] from [get_property $driver ref_name]"
        if {[regexp {^BUF} [get_property $driver ref_name]]} {
            dict set early_nets [get_full_name $net] 1
        }
    }
}

set index 0
foreach net [dict keys $early_nets] {
    insert_buffer -net $net -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -buffer_name port_skew_buffer_$index \
        -net_name port_skew_net_$index
    puts $report "delayed leaf $net"
    incr index
}
puts $report "[dict size $registers] port registers, [dict size $early_nets] early leaves delayed, $late late"
close $report
