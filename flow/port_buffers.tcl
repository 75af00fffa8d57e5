# The timing model lumps a port's wire into one pin capacitance, which reads late on a long wire, so the first cell
# behind every input pin must lie within PORT_WIRE_LIMIT um of it.

# The clocks keep no port buffer: their first cells are the trunk's root and the tree builder's root buffer. scan_en
# is a constant under case analysis in both modes, which buffer_ports leaves out, so it gets a buffer of its own.
# An input whose one reader is already a buffer (placed by the repair of the place stage) keeps that one as its
# port buffer. Port buffers are dont_touch once placed, because timing repair after the tree moved ref_tlast's
# buffer 105 um out again and removed the one on scan_en.
set port_buffer_exceptions {clk_core clk_fabric}

# inputs allowed unread by the sign-off configuration (PORT_UNREAD_INPUTS) are left out

proc port_pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the cells that read a net, as their input pins
proc port_readers {net} {
    set readers {}
    if {$net eq "NULL"} {
        return $readers
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend readers $iterm
        }
    }
    return $readers
}

# a buffer for each read input that buffer_ports left without one, the clocks aside
proc add_port_buffers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
    if {$master eq "NULL"} {
        error "port buffers: no cell $::env(PORT_BUFFER_CELL)"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[lsearch -exact $::port_buffer_exceptions $name] >= 0} continue
        set net [$bterm getNet]
        set readers [port_readers $net]
        if {![llength $readers]} continue
        if {[llength $readers] == 1 && [port_is_buffer [[lindex $readers 0] getInst]]} continue
        set base [regsub -all {[^A-Za-z0-9_]} $name _]
        set buffer [odb::dbInst_create $block $master port_buffer_$base]
        set output [odb::dbNet_create $block port_buffer_net_$base]
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        puts "port buffers: [$buffer getName] ($::env(PORT_BUFFER_CELL)) added on $name, which had [llength $readers] readers"
    }
}

# each input's port buffer beside its pin, inside the core, before legalization, and dont_touch; with a limit in um,
# only the port buffers that lie farther than that from their pins
proc place_port_buffers {{limit ""}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[lsearch -exact $::port_buffer_exceptions $name] >= 0} continue
        set readers [port_readers [$bterm getNet]]
        if {[llength $readers] != 1 || ![port_is_buffer [[lindex $readers 0] getInst]]} continue
        set inst [[lindex $readers 0] getInst]
        set master [$inst getMaster]
        lassign [port_pin_centre $bterm] x y
        if {$limit ne ""} {
            lassign [[lindex $readers 0] getAvgXY] found reader_x reader_y
            if {abs($reader_x - $x) + abs($reader_y - $y) <= $limit * [$block getDbUnitsPerMicron]} continue
        }
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr moved
    }
    puts "port buffers: $moved placed beside their pins"
}

# the rule, with a line for each input in REPORT; an error names every input that breaks it
proc check_port_buffers {stage report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit $::env(PORT_WIRE_LIMIT)
    set unread $::env(PORT_UNREAD_INPUTS)
    set lines {}
    set failures {}
    set buffered 0
    set unread_count 0
    set worst -1
    set worst_port ""
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set readers [port_readers [$bterm getNet]]
        if {![llength $readers]} {
            if {[lsearch -exact $unread $name] >= 0} {
                lappend lines "$name\tunread\t-\t-\t-"
                incr unread_count
            } else {
                lappend failures "FAIL $name: nothing reads it, and the sign-off configuration does not allow it unread"
            }
            continue
        }
        set exception [expr {[lsearch -exact $::port_buffer_exceptions $name] >= 0}]
        if {!$exception && ([llength $readers] != 1 || ![port_is_buffer [[lindex $readers 0] getInst]])} {
            set first [[lindex $readers 0] getInst]
            lappend failures "FAIL $name: no port buffer, [llength $readers] readers such as [$first getName] ([[$first getMaster] getName])"
            continue
        }
        if {!$exception} {
            incr buffered
        }
        lassign [port_pin_centre $bterm] pin_x pin_y
        set far -1
        foreach iterm $readers {
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance > $far} {
                set far $distance
                set first $iterm
            }
        }
        set cell [$first getInst]
        set far_um [expr {double($far) / $dbu}]
        lappend lines [format "%s\t%s\t%s\t%s\t%.2f" $name [expr {$exception ? "exception" : "buffered"}] \
            [$cell getName] [[$cell getMaster] getName] $far_um]
        if {$far_um > $worst} {
            set worst $far_um
            set worst_port $name
        }
        if {$far_um > $limit} {
            lappend failures [format "FAIL %s: first cell %s lies %.2f um from the pin, over the limit of %s um" \
                $name [$cell getName] $far_um $limit]
        }
    }
    set summary [format "port buffers (%s): %d inputs with a port buffer, %d exceptions (%s), %d unread; longest pin to first cell %.2f um at %s, limit %s um" \
        $stage $buffered [llength $::port_buffer_exceptions] [join $::port_buffer_exceptions " "] $unread_count \
        $worst $worst_port $limit]
    set file [open $report w]
    puts $file "# $summary"
    puts $file "# port\tkind\tfirst cell\tmaster\tdistance um"
    foreach line $lines {
        puts $file $line
    }
    foreach line $failures {
        puts $file "# $line"
    }
    close $file
    foreach line $failures {
        puts "port buffers: $line"
    }
    puts $summary
    if {[llength $failures]} {
        error "port buffers: [llength $failures] inputs break the rule, see $report"
    }
}
