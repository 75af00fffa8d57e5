name,figure,value
shiojiri_me,bench_cycles_per_block,122.93
shiojiri_me,cell_area_um2,9212.88
shiojiri_me,core_area_um2,43944.3
shiojiri_me,die_area_um2,45884
shiojiri_me,excepted_endpoints,352
shiojiri_me,exceptions,14
shiojiri_me,hold_slack_ns,0.01393
shiojiri_me,max_delays_ns,0.893
shiojiri_me,period_ns,0.893
shiojiri_me,power_mw,96.48
shiojiri_me,setup_slack_ns,0.04073
shiojiri_me,synth_cells,50564
shiojiri_me,timed_endpoints,36492
shiojiri_me,wire_length_um,538031
