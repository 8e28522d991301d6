name,figure,value
gimpo_rake,bench_cycles,196882
gimpo_rake,bench_symbol_cycles,512
gimpo_rake,cell_area_um2,1.44237e+06
gimpo_rake,core_area_um2,3.28405e+06
gimpo_rake,die_area_um2,3.36852e+06
gimpo_rake,excepted_endpoints,272
gimpo_rake,exceptions,18
gimpo_rake,hold_slack_ns,0.039859
gimpo_rake,max_delays_ns,47.234
gimpo_rake,period_ns,7.234
gimpo_rake,power_mw,55.5807
gimpo_rake,setup_slack_ns,0.803524
gimpo_rake,synth_cells,52735
gimpo_rake,timed_endpoints,72762
gimpo_rake,wire_length_um,4.8231e+06
gimpo_rake_153p6mhz,bench_cycles,196882
gimpo_rake_153p6mhz,bench_symbol_cycles,512
gimpo_rake_153p6mhz,cell_area_um2,1.44237e+06
gimpo_rake_153p6mhz,core_area_um2,3.28405e+06
gimpo_rake_153p6mhz,die_area_um2,3.36852e+06
gimpo_rake_153p6mhz,excepted_endpoints,272
gimpo_rake_153p6mhz,exceptions,18
gimpo_rake_153p6mhz,hold_slack_ns,0.039859
gimpo_rake_153p6mhz,max_delays_ns,46.51
gimpo_rake_153p6mhz,period_ns,6.51
gimpo_rake_153p6mhz,power_mw,61.5114
gimpo_rake_153p6mhz,setup_slack_ns,0.079524
gimpo_rake_153p6mhz,synth_cells,52735
gimpo_rake_153p6mhz,timed_endpoints,72762
gimpo_rake_153p6mhz,wire_length_um,4.8231e+06
