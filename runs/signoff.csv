name,figure,value
shiojiri_me,bench_cycles_per_block,122.93
shiojiri_me,cell_area_um2,9363.63
shiojiri_me,core_area_um2,43944.3
shiojiri_me,die_area_um2,45884
shiojiri_me,excepted_endpoints,360
shiojiri_me,exceptions,14
shiojiri_me,hold_slack_ns,0.017567
shiojiri_me,max_delays_ns,0.893
shiojiri_me,period_ns,0.893
shiojiri_me,power_mw,96.0296
shiojiri_me,setup_slack_ns,0.053582
shiojiri_me,synth_cells,51176
shiojiri_me,timed_endpoints,36440
shiojiri_me,wire_length_um,538166
