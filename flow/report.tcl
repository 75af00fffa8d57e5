# timing, clocks and area of a stage, setup at the slow corner and hold at the fast one
set reports $::env(STAGE_DIR)
report_checks -path_delay max -scenes slow -format end -group_path_count 100000 > $reports/setup_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $reports/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} > $reports/hold_paths.txt
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -fields {fanout capacitance slew} > $reports/shift_hold_paths.txt
report_clock_latency -scenes slow > $reports/clock_latency.txt
report_clock_skew -scenes slow > $reports/clock_skew.txt

with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable setup_total { report_tns -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }
with_output_to_variable hold_total { report_tns -min -digits 1 }
with_output_to_variable area { report_design_area }
set summary [open $reports/summary.txt w]
puts $summary [string trim $setup_worst]
puts $summary [string trim $setup_total]
puts $summary [string trim $hold_worst]
puts $summary [string trim $hold_total]
puts $summary [string trim $area]
close $summary
