# scan flops in place of plain ones; the chains are stitched after global placement
#
# ASAP7 has no scan flop with an asynchronous reset, so the stages of both reset synchronizers (u_reset_sync and
# u_north_reset) stay as they are.
# The scan flops have QN alone, like the plain flops that they replace, so shifting inverts at every stage.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge size flavour]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    # until the chains are stitched, each flop shifts in its own output
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
