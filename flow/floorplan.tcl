source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# core size from the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width [snap $::env(CORE_WIDTH) $site_width]
    set core_height [snap $::env(CORE_HEIGHT) $row_height]
} else {
    set core_height [snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] $row_height]
    set core_width [snap [expr {$core_height * $::env(CORE_ASPECT)}] $site_width]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros as the outline places them
source $::env(MACRO_PLACEMENT)

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows cut around the macros, taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/scan.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN).def
