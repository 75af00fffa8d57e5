# the port-buffer rule on a saved database (PORT_CHECK_DB), with a planted fault where PORT_CHECK_MOVE says
# "PORT DX DY": the first cell behind that input moves by DX, DY um, in this copy alone
source $::env(FLOW_DIR)/load.tcl
read_db $::env(PORT_CHECK_DB)
source $::env(FLOW_DIR)/port_buffers.tcl

if {[info exists ::env(PORT_CHECK_MOVE)] && $::env(PORT_CHECK_MOVE) ne ""} {
    lassign $::env(PORT_CHECK_MOVE) port dx dy
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port check: no port $port"
    }
    set readers [port_readers [$bterm getNet]]
    if {[llength $readers] != 1} {
        error "port check: $port has [llength $readers] readers, not one port buffer"
    }
    set inst [[lindex $readers 0] getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]
    puts "port check: planted fault, [$inst getName] behind $port moved by $dx, $dy um"
}
check_port_buffers check $::env(STAGE_DIR)/port_buffers.txt
