name,figure,value
gimpo_rake,bench_cycles,196882
gimpo_rake,bench_symbol_cycles,512
gimpo_rake,excepted_endpoints,262
gimpo_rake,exceptions,18
gimpo_rake,hold_slack_ns,0.072098
gimpo_rake,max_delays_ns,47.234
gimpo_rake,period_ns,7.234
gimpo_rake,setup_slack_ns,-0.952819
gimpo_rake,timed_endpoints,63895
