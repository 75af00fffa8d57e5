# the patch's cones into the design, from the plan of eco/cone.py
#
# On the synthesized netlist every name of the plan is found as it is. In a layout, repair has renamed or
# replaced some nets and their drivers: such a net is rebuilt from the synthesized netlist's cell list, one
# driver at a time, back to nets that the layout still has.

set block [ord::get_db_block]
set db [ord::get_db]
set layout [expr {$::env(ECO_APPLY_MODE) eq "layout"}]
set added {}
set swept {}
set rewired {}

# cell list of the release's synthesized netlist
set base_driver [dict create]
set base_cell [dict create]
set base_port [dict create]
set handle [open $::env(ECO_BASE_CELLS)]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "port"} {
        if {[lindex $fields 2] eq "INPUT"} {
            dict set base_port [lindex $fields 3] [lindex $fields 1]
        }
        continue
    }
    set name [lindex $fields 1]
    dict set base_cell $name [lrange $fields 2 end]
    foreach pin [lrange $fields 3 end] {
        lassign [split $pin |] pin_name direction net
        if {$direction eq "out" && $net ne ""} {
            dict set base_driver $net [list $name $pin_name]
        }
    }
}
close $handle

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc new_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "eco: $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::added $inst
    return $inst
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# an input port's signal lies behind its port buffer; an unread port gets one beside its pin
proc port_signal {port_name} {
    set bterm [$::block findBTerm $port_name]
    set net [$bterm getNet]
    if {!$::layout} {
        return $net
    }
    if {$net eq "NULL"} {
        set net [new_net $port_name]
        $bterm connect $net
    }
    set loads [loads_of $net]
    foreach load $loads {
        if {[is_buffer [$load getInst]]} {
            return [[[$load getInst] findITerm Y] getNet]
        }
    }
    if {[llength $loads] != 0} {
        return $net
    }
    set buffer [new_cell eco_input_[regsub -all {[^A-Za-z0-9_]} $port_name _] $::env(ECO_PORT_BUFFER)]
    [$buffer findITerm A] connect $net
    set output [new_net eco_n_[regsub -all {[^A-Za-z0-9_]} $port_name _]]
    [$buffer findITerm Y] connect $output
    dict set ::pin_cells [$buffer getName] $port_name
    return $output
}

# a net of the release's synthesized netlist, as this design has it
proc old_net {name} {
    if {![dict exists $::resolved $name]} {
        dict set ::resolved $name [resolve_net $name]
    }
    return [dict get $::resolved $name]
}

proc resolve_net {name} {
    if {[dict exists $::base_port $name]} {
        return [port_signal [dict get $::base_port $name]]
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {!$::layout || ![dict exists $::base_driver $name]} {
        error "eco: net $name is missing"
    }
    lassign [dict get $::base_driver $name] cell_name pin_name
    set inst [$::block findInst $cell_name]
    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        return [[$inst findITerm $pin_name] getNet]
    }

    # the driver was replaced by repair: a copy of it is brought in
    set fields [dict get $::base_cell $cell_name]
    set copy [new_cell eco_[string trim [regsub -all {[^A-Za-z0-9_]} $cell_name _] _] [lindex $fields 0]]
    set result ""
    foreach pin [lrange $fields 1 end] {
        lassign [split $pin |] pin_name2 direction net_name
        if {$direction eq "out"} {
            set net [new_net eco_n_[string trim [regsub -all {[^A-Za-z0-9_]} $net_name _] _]]
            [$copy findITerm $pin_name2] connect $net
            if {$net_name eq $name} {
                set result $net
            }
        } else {
            [$copy findITerm $pin_name2] connect [old_net $net_name]
        }
    }
    return $result
}

proc reference {kind value} {
    switch -- $kind {
        old { return [old_net $value] }
        new { return [new_net $value] }
        clock { return [$::block findNet $value] }
        none { return "" }
    }
    error "eco: unknown reference $kind"
}

proc connect_all {inst connections} {
    foreach connection $connections {
        lassign $connection pin direction kind value
        if {$kind eq "clock" && $::layout} {
            dict set ::clocked [$inst getName] $value
            continue
        }
        set net [reference $kind $value]
        if {$net eq "NULL"} {
            error "eco: [$inst getName]/$pin: no net $value"
        }
        if {$net ne ""} {
            [$inst findITerm $pin] connect $net
        }
    }
}

set clocked [dict create]
set resolved [dict create]
set pin_cells [dict create]
set registers {}

# In a layout a new register is a scan flop from the start, which shifts through QN like the others.
proc eco_register {name master connections} {
    if {$::layout} {
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} {
            error "eco: register $name is a $master, which has no scan twin"
        }
        set master SDF${edge}x${size}_ASAP7_75t_$flavour
    }
    set inst [new_cell $name $master]
    lappend ::registers $inst
    connect_all $inst $connections
}

proc eco_cell {name master connections} {
    connect_all [new_cell $name $master] $connections
}

# An output port keeps its net. The new cone drives it, or in a layout the input of its port buffer.
proc eco_endpoint {kind name pin ref_kind ref_value} {
    set net [reference $ref_kind $ref_value]
    if {$kind eq "port"} {
        set port_net [[$::block findBTerm $name] getNet]
        set driver [driver_iterm $port_net]
        if {$::layout && [is_buffer [$driver getInst]]} {
            set target [[$driver getInst] findITerm A]
            set old [$target getNet]
            $target disconnect
            $target connect $net
        } else {
            set old [odb::dbNet_create $::block eco_n_released_[regsub -all {[^A-Za-z0-9_]} $name _]]
            $driver disconnect
            $driver connect $old
            set new_driver [driver_iterm $net]
            $new_driver disconnect
            $new_driver connect $port_net
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    } else {
        set target [[$::block findInst $name] findITerm $pin]
        set old [$target getNet]
        $target disconnect
        $target connect $net
    }
    lappend ::rewired "$kind $name/$pin"
    lappend ::released $old
    lappend ::released_names [$old getName]
}

set released {}
set released_names {}
source $::env(ECO_PLAN)

# dead gates: cells of the old cones that nothing reads any more, swept back from the rewired endpoints
proc sweep {net} {
    if {[llength [loads_of $net]] != 0 || [llength [$net getBTerms]] != 0} {
        return
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GCLK] ne "NULL"} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]] != 0} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    lappend ::swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        sweep $input
    }
}

foreach net $released {
    sweep $net
}
puts "eco: [llength $added] cells added, [llength $swept] swept, [llength $rewired] endpoints rewired"
