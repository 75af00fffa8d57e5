# spares of the layout against the list they were made or taken from, by name and cell, and by place where the
# list gives one: lines "name master" or "name master x y orient", the location in database units
# orientations by DEF or database name
set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
foreach orient {R0 R90 R180 R270 MY MX MX90 MY90} {
    dict set orientations $orient $orient
}
set recorded [dict create]
set places [dict create]
set fields 0
set file [open $::env(SPARE_LIST)]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {$fields == 0} {
        set fields [llength $line]
    }
    lassign $line name master x y orient
    if {[llength $line] != $fields || $fields ni {2 5}
        || ($fields == 5 && !([string is integer -strict $x] && [string is integer -strict $y] && [dict exists $orientations $orient]))} {
        error "spares: cannot read '$line' in $::env(SPARE_LIST)"
    }
    dict set recorded $name $master
    if {$fields == 5} {
        dict set places $name [list $x $y [dict get $orientations $orient]]
    }
}
close $file

# state of each spare
# A spare is used once an input leaves the tie nets or an output drives a load. Tie cells drive by design, so they
# have no state.
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found [dict create]
set used {}
set report [open $::env(STAGE_DIR)/spares.txt w]
puts $report [format "%-24s %-22s %8s %8s %-6s %s" cell master "x (um)" "y (um)" orient state]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    dict set found $name [list $master $x $y [$inst getOrient]]
    set state [expr {[regexp {^TIE(LO|HI)} $master] ? "tie" : "unused"}]
    foreach iterm [$inst getITerms] {
        if {$state ne "unused"} break
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![is_tie_net $net]} {
            set state used
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set state used
        }
    }
    if {$state eq "used"} {
        lappend used [list $name $master]
    }
    puts $report [format "%-24s %-22s %8.2f %8.2f %-6s %s" $name $master [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [$inst getOrient] $state]
}
puts $report ""
puts $report "used spares: [llength $used]"
foreach entry $used {
    puts $report [format "%-24s %s" {*}$entry]
}
close $report

set differences {}
dict for {name master} $recorded {
    if {![dict exists $found $name]} {
        lappend differences "$name ($master) is missing"
        continue
    }
    lassign [dict get $found $name] layout_master x y orient
    if {$layout_master ne $master} {
        lappend differences "$name is $layout_master, made as $master"
    }
    if {[dict exists $places $name] && [dict get $places $name] ne [list $x $y $orient]} {
        lappend differences "$name lies at $x $y $orient, listed at [dict get $places $name]"
    }
}
dict for {name entry} $found {
    if {![dict exists $recorded $name]} {
        lappend differences "$name ([lindex $entry 0]) was not made at placement"
    }
}
foreach difference $differences {
    puts "FAIL spare $difference"
}
set listed [expr {[dict size $places] ? "listed with their places" : "made at placement"}]
puts "spares: [dict size $found] in the layout, [dict size $recorded] $listed, [llength $differences] differ"
puts "spares: [llength $used] used"
if {[llength $differences]} {
    exit 1
}
