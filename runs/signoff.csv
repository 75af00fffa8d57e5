name,figure,value
shiojiri_me,bench_cycles_per_block,122.93
shiojiri_me,cell_area_um2,9368.38
shiojiri_me,core_area_um2,43944.3
shiojiri_me,die_area_um2,45884
shiojiri_me,excepted_endpoints,368
shiojiri_me,exceptions,14
shiojiri_me,hold_slack_ns,0.008418
shiojiri_me,max_delays_ns,0.8
shiojiri_me,period_ns,0.893
shiojiri_me,power_mw,69.3023
shiojiri_me,setup_slack_ns,0.120926
shiojiri_me,synth_cells,51991
shiojiri_me,timed_endpoints,36426
shiojiri_me,wire_length_um,529823
shiojiri_me_1250,bench_cycles_per_block,122.93
shiojiri_me_1250,cell_area_um2,9368.38
shiojiri_me_1250,core_area_um2,43944.3
shiojiri_me_1250,die_area_um2,45884
shiojiri_me_1250,excepted_endpoints,368
shiojiri_me_1250,exceptions,14
shiojiri_me_1250,hold_slack_ns,0.008418
shiojiri_me_1250,max_delays_ns,0.8
shiojiri_me_1250,period_ns,0.8
shiojiri_me_1250,power_mw,77.2051
shiojiri_me_1250,setup_slack_ns,0.027926
shiojiri_me_1250,synth_cells,51991
shiojiri_me_1250,timed_endpoints,36426
shiojiri_me_1250,wire_length_um,529823
shiojiri_me_portrait,bench_cycles_per_block,122.93
shiojiri_me_portrait,cell_area_um2,9564.1
shiojiri_me_portrait,core_area_um2,43944.3
shiojiri_me_portrait,die_area_um2,45884
shiojiri_me_portrait,excepted_endpoints,368
shiojiri_me_portrait,exceptions,14
shiojiri_me_portrait,hold_slack_ns,0.01276
shiojiri_me_portrait,max_delays_ns,0.8
shiojiri_me_portrait,period_ns,0.893
shiojiri_me_portrait,power_mw,70.1407
shiojiri_me_portrait,setup_slack_ns,0.130514
shiojiri_me_portrait,synth_cells,51991
shiojiri_me_portrait,timed_endpoints,36610
shiojiri_me_portrait,wire_length_um,581535
shiojiri_me_portrait_1250,bench_cycles_per_block,122.93
shiojiri_me_portrait_1250,cell_area_um2,9564.1
shiojiri_me_portrait_1250,core_area_um2,43944.3
shiojiri_me_portrait_1250,die_area_um2,45884
shiojiri_me_portrait_1250,excepted_endpoints,368
shiojiri_me_portrait_1250,exceptions,14
shiojiri_me_portrait_1250,hold_slack_ns,0.01276
shiojiri_me_portrait_1250,max_delays_ns,0.8
shiojiri_me_portrait_1250,period_ns,0.8
shiojiri_me_portrait_1250,power_mw,78.1389
shiojiri_me_portrait_1250,setup_slack_ns,0.037514
shiojiri_me_portrait_1250,synth_cells,51991
shiojiri_me_portrait_1250,timed_endpoints,36610
shiojiri_me_portrait_1250,wire_length_um,581535
