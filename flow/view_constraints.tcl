# constraints of one mode as the timer holds them on the final layout, every value written out
# The port budgets count from the mean clock arrival of the final layout, so the parasitics are read before the
# constraints, as sign-off reads them.
source $::env(FLOW_DIR)/load.tcl
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

# The timer's clear-arc setting is not a constraint, and the written file would carry it as a variable of this
# timer. It is turned off for the write, and the integration notes give the path that it times.
set ::sta_preset_clear_arcs_enabled 0
write_sdc $::env(VIEW_OUT)

# reference registers of the port budgets against the mean arrival at each corner
# Sign-off times one corner a session and counts each budget from the register nearest that corner's mean, while
# the written constraints name one register for both corners. The offsets below bound the difference.
set report [open $::env(VIEW_REFERENCE_OUT) w]
puts $report "clock corner reference mean_ps reference_ps offset_ps"
foreach setting [list $::core $::fabric] {
    set clock [lindex $setting 1]
    set pin [lindex $setting 3]
    foreach corner $::env(CORNERS) {
        set mean [mean_clock_arrival $clock $corner]
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no clock arrival of $clock at [get_full_name $pin] in the $corner scene"
        }
        set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
        set arrival [expr {($early + $late) / 2 - [sta::time_sta_ui $rise]}]
        puts $report [format "%s %s %s %.2f %.2f %.2f" $clock $corner [get_full_name $pin] $mean $arrival [expr {$arrival - $mean}]]
    }
}
close $report
