# the scan chains as stitched, traced from each scan_in through buffers and flops to its scan_out
proc eco_trace_chains {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file w]
    puts $report [format "%-6s %-11s %7s %11s %9s  %-50s %s" chain clock length inversions "wire (um)" "first flop" "last flop"]
    set count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
    for {set index 0} {$index < $count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        set inversions 0
        set wire 0
        set location [[$block findBTerm "scan_in\[$index\]"] getBBox]
        set location [list [$location xMin] [$location yMin]]
        while {1} {
            set next ""
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    set next done
                }
            }
            if {$next eq "done"} break
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} {
                    set next [list flop $inst]
                    break
                }
                if {[regexp {^(BUF|INV)} $master] && [llength [$inst getITerms]] > 0} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL" && [eco_reaches_scan $output $index 0]} {
                        set next [list [expr {[string match INV* $master] ? "inverter" : "buffer"}] $inst]
                    }
                }
            }
            if {$next eq ""} {
                error "chains: chain $index stops at net [$net getName]"
            }
            lassign $next kind inst
            if {$kind eq "flop"} {
                lappend flops $inst
                incr inversions
                lassign $location x y
                set location [$inst getLocation]
                set wire [expr {$wire + abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
                set net [[$inst findITerm QN] getNet]
            } else {
                if {$kind eq "inverter"} {
                    incr inversions
                }
                set net [[$inst findITerm Y] getNet]
            }
            if {[llength $flops] > 100000} {
                error "chains: chain $index does not end"
            }
        }
        set domain [eco_clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
        foreach flop $flops {
            if {[eco_clock_port [[$flop findITerm CLK] getNet]] ne $domain} {
                error "chains: chain $index mixes clocks at [$flop getName]"
            }
        }
        puts $report [format "%-6s %-11s %7d %11d %9.0f  %-50s %s" $index $domain [llength $flops] $inversions \
            [expr {$wire / double($dbu)}] [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
    }
    close $report
}

# whether a buffer's output leads on to a scan input or to the chain's scan_out, through buffers alone
proc eco_reaches_scan {net index depth} {
    if {$depth > 8} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] && [eco_reaches_scan [[[$iterm getInst] findITerm Y] getNet] $index [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# the clock port behind a clock net, through buffers, inverters and clock gates
proc eco_clock_port {net} {
    if {[info exists ::eco_clock_ports([$net getName])]} {
        return $::eco_clock_ports([$net getName])
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set clock_input [$driver findITerm CLK]
            if {$clock_input eq "NULL"} {
                set clock_input [$driver findITerm A]
            }
            if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
                set port [eco_clock_port [$clock_input getNet]]
            }
        }
    }
    set ::eco_clock_ports([$net getName]) $port
    return $port
}
