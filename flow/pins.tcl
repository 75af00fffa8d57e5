# pins on the edges that face their neighbours

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc macro_span {master_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend low [expr {double([$box xMin]) / $dbu}]
        lappend high [expr {double([$box xMax]) / $dbu}]
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle [expr {$die_width / 2}]

# north: reference stream over the window banks, co-located vectors over the vector RAMs
lassign [macro_span fakeram7_256x256] ref_low ref_high
lassign [macro_span fakeram_256x64] col_low col_high
set_io_pin_constraint -pin_names [ports_matching {ref_*}] -region top:$ref_low-$ref_high
set_io_pin_constraint -pin_names [ports_matching {col_*}] -region top:[expr {$col_low - 40}]-$col_high

# west: current blocks above, AHB-Lite and its clock below
set split [expr {$die_height * 0.3}]
set_io_pin_constraint -pin_names [ports_matching {cur_*}] -region left:[expr {$split + 4}]-$die_height
set_io_pin_constraint -pin_names [ports_matching {clk_fabric ahb_*}] -region left:0-$split

# east: results below the vector RAMs
set_io_pin_constraint -pin_names [ports_matching {res_*}] -region right:0-[expr {$die_height * 0.4}]

# south middle: clock, reset and scan
set_io_pin_constraint -pin_names clk_core -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [ports_matching {rst_core_n scan_*}] -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
