# pins of release 1.1 from the committed table

proc read_pin_table {path} {
    set rows [dict create]
    set units ""
    set columns {name direction layer x0 y0 x1 y1 x y orientation}
    set header 0
    set number 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^#\s*units:\s*(\d+) per micron} $line -> value]} {
            set units $value
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {!$header} {
            if {$fields ne $columns} {
                close $file
                error "pins: $path:$number is not the column line '$columns'"
            }
            set header 1
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            close $file
            error "pins: $path:$number has [llength $fields] fields, not [llength $columns]"
        }
        lassign $fields name direction layer x0 y0 x1 y1 x y orientation
        foreach value [list $x0 $y0 $x1 $y1 $x $y] {
            if {![string is entier -strict $value]} {
                close $file
                error "pins: $path:$number: '$value' is no whole number"
            }
        }
        if {[dict exists $rows $name]} {
            close $file
            error "pins: $path:$number: $name has a row already"
        }
        dict set rows $name [lrange $fields 1 end]
    }
    close $file
    if {!$header || $units eq ""} {
        error "pins: $path has no column line or no '# units: N per micron' line"
    }
    return [list $units $rows]
}

set pin_block [ord::get_db_block]
set pin_tech [ord::get_db_tech]
set pin_dbu [$pin_tech getDbUnitsPerMicron]
lassign [read_pin_table $::env(PIN_TABLE)] pin_units pin_rows
if {$pin_units != $pin_dbu} {
    error "pins: $::env(PIN_TABLE) is in $pin_units units per micron, the database in $pin_dbu"
}

# every port has a row and every row a port, of the same direction; supply ports come with the power grid
set pin_problems {}
set pin_ports {}
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend pin_ports $name
    if {![dict exists $pin_rows $name]} {
        lappend pin_problems "port $name has no row in $::env(PIN_TABLE)"
    } elseif {[lindex [dict get $pin_rows $name] 0] ne [$bterm getIoType]} {
        lappend pin_problems "port $name is [$bterm getIoType], its row says [lindex [dict get $pin_rows $name] 0]"
    }
}
foreach name [dict keys $pin_rows] {
    if {[lsearch -exact $pin_ports $name] < 0} {
        lappend pin_problems "row $name of $::env(PIN_TABLE) names no port of the netlist"
    }
}
dict for {name row} $pin_rows {
    lassign $row direction layer x0 y0 x1 y1 x y orientation
    if {$layer ni [list $::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL)]} {
        lappend pin_problems "row $name is on $layer, not on a pin layer ($::env(PIN_LAYER_HORIZONTAL) $::env(PIN_LAYER_VERTICAL))"
    }
    # release 1.1 has every pin at N; another orientation would turn the shape, which this script does not do
    if {$orientation ne "N"} {
        lappend pin_problems "row $name has orientation $orientation, only N is placed here"
    }
}
if {[llength $pin_problems]} {
    foreach problem $pin_problems {
        puts "pins: $problem"
    }
    error "pins: [llength $pin_problems] differences between the netlist's ports and $::env(PIN_TABLE)"
}

# place_pin takes the centre and the size in microns and leaves the pin FIRM, the database's word for the DEF's
# FIXED. The boxes are then held to the table.
foreach name [lsort [dict keys $pin_rows]] {
    lassign [dict get $pin_rows $name] direction layer x0 y0 x1 y1 x y orientation
    set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $pin_dbu}]
    set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $pin_dbu}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] \
        -pin_size [list [expr {double($x1 - $x0) / $pin_dbu}] [expr {double($y1 - $y0) / $pin_dbu}]]
}

set pin_moved {}
foreach name [lsort [dict keys $pin_rows]] {
    lassign [dict get $pin_rows $name] direction layer x0 y0 x1 y1 x y orientation
    set bpins [[$pin_block findBTerm $name] getBPins]
    set want [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] FIRM]
    set have {}
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            lappend have [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]
        }
    }
    if {$have ne $want} {
        lappend pin_moved "$name: $have where the table gives $want"
    }
}
if {[llength $pin_moved]} {
    foreach line $pin_moved {
        puts "pins: $line"
    }
    error "pins: [llength $pin_moved] pins differ from $::env(PIN_TABLE) after place_pin"
}
puts "pins: [dict size $pin_rows] pins placed from $::env(PIN_TABLE), FIXED"
