source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)

# start cells and nets, to prove afterwards that only wires changed
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}

# spare list with places, which the final stage holds the layout to
set listing [open $reports/start_spares.txt w]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        puts $listing "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
    }
}
close $listing

proc find_cell {name} {
    foreach candidate [list $name [string map [list \[ \\\[ \] \\\]] $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal: no cell $name"
}

# A net of the release that drives a lone buffer, which repair put in front of the release's own loads, is read
# at that buffer's output, so that a new load sees the signal as they do (in release 1.2 the result buffer's
# select lies behind a hold buffer, and read before it the new head bit had 10 ps of hold).
proc signal_net {kind name} {
    set net [$::block findNet $name]
    if {$kind eq "old"} {
        if {$net eq "NULL"} {
            error "metal: net $name of the release is not in the layout"
        }
        while {1} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} break
            set inst [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm Y] getNet]
            puts "metal: $name is read behind [$inst getName], on [$net getName]"
        }
        return $net
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    } elseif {$net ni $::created} {
        error "metal: new net $name exists in the release"
    }
    lappend ::created $net
    return $net
}

# a spare is free while every input sits on its cluster's tie net and no output drives a net
proc tie_net_of {inst} {
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    set net [$::block findNet ${cluster}_low]
    if {$net eq "NULL"} {
        error "metal: no tie net for [$inst getName]"
    }
    return $net
}
proc claim_spare {name} {
    set inst [find_cell $name]
    if {![string match spare_* $name]} {
        error "metal: $name is no spare"
    }
    set tie [tie_net_of $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            error "metal: spare $name is in use at [[$iterm getMTerm] getName]"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "metal: spare $name is in use at [[$iterm getMTerm] getName]"
        }
    }
    lappend ::used $name
    return $inst
}
# The spares and their tie nets are dont_touch, which the edit lifts for each pin and puts back.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
    }
    foreach {object state} $held {
        $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach {object state} $held {
        $object setDoNotTouch $state
    }
}

set created {}
set used {}
set register_names [dict create]
set edits {}

proc metal_gate {spare connections} {
    set inst [claim_spare $spare]
    foreach connection $connections {
        lassign $connection pin kind name
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal: $spare has no pin $pin"
        }
        move_pin $iterm [signal_net $kind $name]
        lappend ::edits "$spare/$pin $name"
    }
}

# a new register on a spare scan flop, clocked from the leaf net of the register beside it and scanned just ahead of it
proc metal_register {spare beside connections register} {
    set flop [claim_spare $spare]
    dict set ::register_names $spare $register
    set other [find_cell $beside]
    foreach connection $connections {
        lassign $connection pin kind name
        move_pin [$flop findITerm $pin] [signal_net $kind $name]
        lappend ::edits "$spare/$pin $name"
    }
    foreach pin {CLK SE} {
        move_pin [$flop findITerm $pin] [[$other findITerm $pin] getNet]
        lappend ::edits "$spare/$pin [[[$other findITerm $pin] getNet] getName]"
    }
    set scan_in [[$other findITerm SI] getNet]
    move_pin [$flop findITerm SI] $scan_in
    move_pin [$other findITerm SI] [[$flop findITerm QN] getNet]
    lappend ::edits "$spare/SI [$scan_in getName]" "[$other getName]/SI [[[$flop findITerm QN] getNet] getName]"
    puts "metal: $spare clocked by [[[$flop findITerm CLK] getNet] getName] and scanned ahead of [$other getName]"
}

# an output port keeps its port buffer, whose input leaves its old net for the new driver
proc metal_endpoint {kind name pin ref_kind ref_name} {
    if {$kind ne "port"} {
        error "metal: endpoint $kind $name needs a new cell, which a metal-only change cannot make"
    }
    set port_net [[$::block findBTerm $name] getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "metal: port $name has [llength $drivers] drivers"
    }
    set buffer [[lindex $drivers 0] getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
        error "metal: port $name is not driven by a port buffer"
    }
    set input [$buffer findITerm A]
    set old [$input getNet]
    move_pin $input [signal_net $ref_kind $ref_name]
    lappend ::edits "[$buffer getName]/A $ref_name"
    puts "metal: port buffer [$buffer getName] of $name leaves [$old getName] for $ref_name"
}

source $::env(ECO_REWIRE)

# no cell added, removed, moved or resized
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    incr cells
    if {![dict exists $start $name]} {
        error "metal: cell $name was added"
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        error "metal: cell $name was moved or resized"
    }
}
if {$cells != [dict size $start]} {
    error "metal: [expr {[dict size $start] - $cells}] cells were removed"
}

# nets whose pins changed lose their wires; every other net keeps its own
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
dict for {name pins} $before {
    if {[$block findNet $name] eq "NULL"} {
        error "metal: net $name was removed"
    }
}
set listing [open $reports/changed_nets.txt w]
foreach net $changed {
    puts $listing [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
close $listing

set listing [open $reports/edits.txt w]
puts $listing [join $edits \n]
close $listing
set listing [open $reports/used_spares.txt w]
puts $listing [join $used \n]
close $listing
puts "metal: [llength $used] spares used, [llength $edits] pins moved, [llength $changed] nets changed, $cells cells as in the release"

# the placed release in CI: the edited netlist, for the proof against the patched RTL
# The new registers take the names of the patched synthesis there, so that the proof pairs them by name.
if {[info exists ::env(ECO_NETLIST_OUT)]} {
    dict for {spare register} $register_names {
        [find_cell $spare] rename $register
    }
    write_verilog $::env(ECO_NETLIST_OUT)
} else {
    write_def $reports/patched.def
}
