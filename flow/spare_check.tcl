# spares of the layout against those that the place stage made, by name and cell
set recorded [dict create]
set file [open $::env(SPARE_LIST)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
        error "spares: cannot read '$line' in $::env(SPARE_LIST)"
    }
    dict set recorded {*}$line
}
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found [dict create]
set report [open $::env(STAGE_DIR)/spares.txt w]
puts $report [format "%-24s %-22s %8s %8s" cell master "x (um)" "y (um)"]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict set found [$inst getName] [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    puts $report [format "%-24s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

set differences {}
dict for {name master} $recorded {
    if {![dict exists $found $name]} {
        lappend differences "$name ($master) is missing"
    } elseif {[dict get $found $name] ne $master} {
        lappend differences "$name is [dict get $found $name], made as $master"
    }
}
dict for {name master} $found {
    if {![dict exists $recorded $name]} {
        lappend differences "$name ($master) was not made at placement"
    }
}
foreach difference $differences {
    puts "FAIL spare $difference"
}
puts "spares: [dict size $found] in the layout, [dict size $recorded] made at placement, [llength $differences] differ"
if {[llength $differences]} {
    exit 1
}
