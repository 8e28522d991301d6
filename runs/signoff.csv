name,figure,value
gimpo_rake,bench_cycles,196882
gimpo_rake,bench_symbol_cycles,512
gimpo_rake,cell_area_um2,1.47171e+06
gimpo_rake,core_area_um2,3.28405e+06
gimpo_rake,die_area_um2,3.36852e+06
gimpo_rake,excepted_endpoints,264
gimpo_rake,exceptions,18
gimpo_rake,hold_slack_ns,0.052049
gimpo_rake,max_delays_ns,47.234
gimpo_rake,period_ns,7.234
gimpo_rake,power_mw,62.5151
gimpo_rake,setup_slack_ns,0.763469
gimpo_rake,synth_cells,52670
gimpo_rake,timed_endpoints,72752
gimpo_rake,wire_length_um,4.96022e+06
gimpo_rake_153p6mhz,bench_cycles,196882
gimpo_rake_153p6mhz,bench_symbol_cycles,512
gimpo_rake_153p6mhz,cell_area_um2,1.47171e+06
gimpo_rake_153p6mhz,core_area_um2,3.28405e+06
gimpo_rake_153p6mhz,die_area_um2,3.36852e+06
gimpo_rake_153p6mhz,excepted_endpoints,264
gimpo_rake_153p6mhz,exceptions,18
gimpo_rake_153p6mhz,hold_slack_ns,0.052049
gimpo_rake_153p6mhz,max_delays_ns,46.51
gimpo_rake_153p6mhz,period_ns,6.51
gimpo_rake_153p6mhz,power_mw,69.1792
gimpo_rake_153p6mhz,setup_slack_ns,0.039469
gimpo_rake_153p6mhz,synth_cells,52670
gimpo_rake_153p6mhz,timed_endpoints,72752
gimpo_rake_153p6mhz,wire_length_um,4.96022e+06
