name,figure,value
gimpo_rake,bench_cycles,196882
gimpo_rake,bench_symbol_cycles,512
gimpo_rake,cell_area_um2,1.26146e+06
gimpo_rake,core_area_um2,3.28405e+06
gimpo_rake,die_area_um2,3.36852e+06
gimpo_rake,excepted_endpoints,262
gimpo_rake,exceptions,18
gimpo_rake,hold_slack_ns,0.064617
gimpo_rake,max_delays_ns,47.234
gimpo_rake,period_ns,7.234
gimpo_rake,power_mw,49.7317
gimpo_rake,setup_slack_ns,0.053628
gimpo_rake,synth_cells,44272
gimpo_rake,timed_endpoints,65260
gimpo_rake,wire_length_um,4.22638e+06
