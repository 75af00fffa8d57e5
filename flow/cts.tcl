source $::env(FLOW_DIR)/load.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# a buffer on every port, one of the flow's own on each input that buffer_ports leaves alone but the clocks, and each
# input's port buffer beside its pin, legalized with the trunk cells below (flow/port_buffers.tcl tells which and why)
buffer_ports
source $::env(FLOW_DIR)/port_buffers.tcl
add_port_buffers
place_port_buffers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# SRAM clock gates off the tree
# Each SRAM clock pin has a clock gate of its own. The gates are taken off clk_core so that the tree builder balances
# registers and the other clock gates alone, and each gate is joined to the built tree below.
set clock_net [$block findNet clk_core]
set sram_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sram_pins {}
    foreach load [$gated getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            lappend sram_pins $load
        }
    }
    if {[llength $sram_pins]} {
        lappend sram_gates [list $iterm $sram_pins]
    }
}
if {[llength $sram_gates] != $::env(SRAM_CLOCK_PINS)} {
    error "[llength $sram_gates] SRAM clock gates found, $::env(SRAM_CLOCK_PINS) expected"
}
foreach gate $sram_gates {
    [lindex $gate 0] disconnect
}

# trunk and H-tree of clk_core
proc clock_buffer {name x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
    set inst [odb::dbInst_create $block $master $name]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + (($x - [$core xMin] - [$master getWidth] / 2) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set_dont_touch [get_cells $name]
    return $inst
}

proc clock_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# trunk, H-tree and SRAM arms as the outline draws them
source $::env(CLOCK_TREE)

# A clock gate whose registers lie in the parts of several taps gets a copy in each further part, beside its
# registers there, so that each tap's tree holds the registers of its own part. Left whole in the portrait, the SAD
# array's gate put 2,296 registers from three parts under one tap, four buffer levels deep, at up to 392 ps.
if {$::env(CLOCK_GATE_SPLIT)} {
    set gate_copies 0
    foreach iterm [$clock_net getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        set parts {}
        foreach load [$gated getITerms] {
            if {![$load isInputSignal]} continue
            set box [[$load getInst] getBBox]
            dict lappend parts [tap_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $load
        }
        set box [$gate getBBox]
        set own [tap_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        # a gate that lies in none of its registers' parts keeps the largest part
        if {![dict exists $parts $own]} {
            set own [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts] 0]
        }
        set index 0
        dict for {key loads} $parts {
            if {$key eq $own} continue
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part_$index"]
            set net [odb::dbNet_create $block "[$gated getName]_part_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            set xs {}
            set ys {}
            foreach load $loads {
                $load disconnect
                $load connect $net
                lassign [$load getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr gate_copies
        }
    }
    puts "clock gates: $gate_copies copies for the parts of further taps"
}

# every register and clock gate to the tap of its part of the die
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_cells $inst] >= 0} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect [dict get $taps [tap_key $x $y]]
}

# wide wires at double spacing on the trunk and H-tree
# The layers' width tables have no double width, so the trunk takes the first wide width of each table.
create_ndr -name clock_trunk -width $::env(TRUNK_WIDTHS) -spacing $::env(TRUNK_SPACING)
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
detailed_placement

# register trees below the taps and behind the clock gates, and the small clk_fabric tree
# The trunk cells and nets are dont_touch, so the tree builder starts at the four taps.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) {*}$::env(CLOCK_TREE_OPTIONS)

# The tree builder puts a clock's root buffer amid its sinks. One that lies farther from its pin than the port-buffer
# rule allows is moved toward the pin, to half the limit, so that the timing model's lumped pin capacitance holds.
foreach port {clk_fabric} {
    set bterm [$block findBTerm $port]
    lassign [port_pin_centre $bterm] pin_x pin_y
    foreach iterm [port_readers [$bterm getNet]] {
        lassign [$iterm getAvgXY] found x y
        set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$reach <= $::env(PORT_WIRE_LIMIT) * $dbu} continue
        set inst [$iterm getInst]
        set share [expr {1.0 - 0.5 * $::env(PORT_WIRE_LIMIT) * $dbu / $reach}]
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {round($inst_x + ($pin_x - $x) * $share)}] [expr {round($inst_y + ($pin_y - $y) * $share)}]
        puts [format "clock roots: %s moved from %.1f um to %.1f um of %s" [$inst getName] [expr {double($reach) / $dbu}] \
            [expr {0.5 * $::env(PORT_WIRE_LIMIT)}] $port]
    }
}

# SRAM clock gates, each beside its pin, and a buffer amid each group of them
# The SRAMs are clocked ahead of the registers on purpose. Their inputs need about 50 ps of hold, which the early
# clock gives without hold buffers, and their inputs had over 600 ps of setup slack at placement. A strong gate
# drives the pin, whose load is about 25 fF. The gates of one kind of macro on one side share a buffer amid them, fed
# from the SRAM leg of that side. With the leg running to every gate of its side, sign-off's extraction gave it three
# times the resistance of the flow's, and the far current-block RAMs 42 ps more latency and a hold miss. Feeding the
# group buffers from the trunk instead made every register 29 ps later, and hanging the window banks' gates on the
# leg itself clocked them 23 ps earlier and the co-located RAM 8 ps later, which missed setup at its address.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
set sram_groups {}
foreach gate $sram_gates {
    lassign $gate clock_iterm pins
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set inst [$clock_iterm getInst]
    $inst swapMaster $gate_master
    set x [expr {[$core xMin] + (($x - [$core xMin] - [$gate_master getWidth] / 2) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set kind [dict get {fakeram7_256x256 banks fakeram_256x64 vectors fakeregfile_64x64 current} \
        [[[[lindex $pins 0] getInst] getMaster] getName]]
    lassign $sram_split axis low high
    set middle [expr {$axis eq "x" ? $middle_x : $middle_y}]
    set along [expr {$axis eq "x" ? $x : $y}]
    dict lappend sram_groups [list [expr {$along < $middle ? $low : $high}] $kind] [list $clock_iterm $x $y]
}
dict for {group members} $sram_groups {
    lassign $group side kind
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set sram_leg [dict get $sram_legs $side]
    set net [clock_net clock_sram_${kind}_$side]
    $sram_leg setDoNotTouch 0
    clock_buffer clock_sram_${kind}_buffer_$side $x $y $sram_leg $net
    $sram_leg setDoNotTouch 1
    foreach member $members {
        [lindex $member 0] connect $net
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
}
set_propagated_clock [all_clocks]
detailed_placement

estimate_parasitics -placement
source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/port_skew.tcl

# The shift mode's scenes are made after the estimate above and take wires only from a new one. Without it they timed
# every net without its wire, and hold repair padded some 250 macro inputs that meet hold with over 60 ps once routed.
estimate_parasitics -placement

# SRAM clock pins against the registers that feed them, at the slow corner and early at the fast one in both modes
proc early_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.e]+):} $text -> early]} {
        error "no clock arrival at [get_full_name $pin] in $scene"
    }
    return $early
}
set report [open $::env(STAGE_DIR)/sram_latency.txt w]
puts $report "clk_core at the slow corner: mean register arrival [format %.1f [mean_clock_arrival clk_core slow]] ps"
puts $report "[format %-40s pin] [format %6s slow] [format %6s fast] [format %10s shift_fast]"
foreach gate $sram_gates {
    foreach iterm [lindex $gate 1] {
        set name [$iterm getName /]
        set pin [get_pins $name]
        puts $report "[format %-40s $name] [format %6.1f [clock_arrival $pin]] [format %6.1f [early_arrival $pin fast]] \
            [format %10.1f [early_arrival $pin shift_fast]]"
    }
}
close $report

# the tree before repair
write_db $::env(STAGE_DIR)/before_repair.odb

# repair in both modes, setup at the slow corner and hold at the fast one
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_DIR)/hold_classes.tcl
report_hold_violators $::env(STAGE_DIR)/hold_violators.txt
# Hold repair may also take the library's hold buffers, which give twice a small buffer's delay for 1.4 times its
# area, so that an input port's path is padded by two cells rather than four. No other repair takes them.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
# The repairs move some cells off sagging supply rails, port buffers among them, so a port buffer that they took
# past the rule's reach goes back beside its pin.
place_port_buffers $::env(PORT_WIRE_LIMIT)
detailed_placement
check_placement -verbose
global_connect
report_hold_buffers $::env(STAGE_DIR)/hold_buffers.txt

# the port-buffer rule on what the repairs leave
check_port_buffers cts $::env(STAGE_DIR)/port_buffers.txt

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN).v

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
