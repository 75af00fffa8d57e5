# one line a cell or port, fields parted by tabs: cell, name, master, then pin|direction|net for each signal pin
proc eco_dump {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] "\t"]
    }
    foreach inst [$block getInsts] {
        set fields [list cell [$inst getName] [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            lappend fields "[[$iterm getMTerm] getName]|$direction|[expr {$net eq "NULL" ? "" : [$net getName]}]"
        }
        puts $out [join $fields "\t"]
    }
    close $out
}
