name,figure,value
shiojiri_me,bench_cycles_per_block,122.93
shiojiri_me,cell_area_um2,9601.25
shiojiri_me,core_area_um2,43944.3
shiojiri_me,die_area_um2,45884
shiojiri_me,excepted_endpoints,368
shiojiri_me,exceptions,14
shiojiri_me,hold_slack_ns,0.016803
shiojiri_me,max_delays_ns,0.8
shiojiri_me,period_ns,0.893
shiojiri_me,power_mw,96.2102
shiojiri_me,setup_slack_ns,0.114397
shiojiri_me,synth_cells,52905
shiojiri_me,timed_endpoints,36476
shiojiri_me,wire_length_um,557492
shiojiri_me_1250,bench_cycles_per_block,122.93
shiojiri_me_1250,cell_area_um2,9601.25
shiojiri_me_1250,core_area_um2,43944.3
shiojiri_me_1250,die_area_um2,45884
shiojiri_me_1250,excepted_endpoints,368
shiojiri_me_1250,exceptions,14
shiojiri_me_1250,hold_slack_ns,0.016803
shiojiri_me_1250,max_delays_ns,0.8
shiojiri_me_1250,period_ns,0.8
shiojiri_me_1250,power_mw,107.252
shiojiri_me_1250,setup_slack_ns,0.021397
shiojiri_me_1250,synth_cells,52905
shiojiri_me_1250,timed_endpoints,36476
shiojiri_me_1250,wire_length_um,557492
