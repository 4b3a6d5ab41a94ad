name,figure,value
xse_top,bench_cycles,50699
xse_top,bench_decision_cycles,359
xse_top,bench_power_end_ns,413483
xse_top,bench_power_start_ns,60556
xse_top,bench_precinct_cycles,3104
xse_top,bench_writeback_cycles,3247
xse_top,cell_area_um2,1.24987e+06
xse_top,core_area_um2,6.66418e+06
xse_top,die_area_um2,6.78849e+06
xse_top,excepted_endpoints,936
xse_top,exceptions,15
xse_top,hold_slack_ns,0.04609
xse_top,max_delays_ns,8
xse_top,period_ns,8.333
xse_top,power_mw,48.0551
xse_top,setup_slack_ns,0.315265
xse_top,synth_cells,42699
xse_top,timed_endpoints,89117
xse_top,wire_length_um,6.2349e+06
xse_top_eco1,bench_cycles,50632
xse_top_eco1,bench_decision_cycles,296
xse_top_eco1,bench_power_end_ns,412933
xse_top_eco1,bench_power_start_ns,60556
xse_top_eco1,bench_precinct_cycles,3104
xse_top_eco1,bench_writeback_cycles,3187
xse_top_eco1,cell_area_um2,1.17667e+06
xse_top_eco1,core_area_um2,6.52241e+06
xse_top_eco1,die_area_um2,6.64628e+06
xse_top_eco1,excepted_endpoints,936
xse_top_eco1,exceptions,15
xse_top_eco1,hold_slack_ns,0.068986
xse_top_eco1,max_delays_ns,8
xse_top_eco1,period_ns,8.333
xse_top_eco1,power_mw,45.2859
xse_top_eco1,setup_slack_ns,0.239797
xse_top_eco1,synth_cells,40796
xse_top_eco1,timed_endpoints,84902
xse_top_eco1,wire_length_um,6.11344e+06
xse_top_eco2,bench_cycles,50632
xse_top_eco2,bench_decision_cycles,296
xse_top_eco2,bench_power_end_ns,412933
xse_top_eco2,bench_power_start_ns,60556
xse_top_eco2,bench_precinct_cycles,3104
xse_top_eco2,bench_writeback_cycles,3187
xse_top_eco2,cell_area_um2,1.1929e+06
xse_top_eco2,core_area_um2,6.52241e+06
xse_top_eco2,die_area_um2,6.64628e+06
xse_top_eco2,excepted_endpoints,936
xse_top_eco2,exceptions,15
xse_top_eco2,hold_slack_ns,0.055658
xse_top_eco2,max_delays_ns,8
xse_top_eco2,period_ns,8.333
xse_top_eco2,power_mw,44.9895
xse_top_eco2,setup_slack_ns,0.315217
xse_top_eco2,synth_cells,40937
xse_top_eco2,timed_endpoints,85316
xse_top_eco2,untouched_nets_rerouted,0
xse_top_eco2,wire_length_um,5.89972e+06
