name,figure,value
barometer,bench_pass_cycles,206281
barometer,bench_power_window_end_ns,56663
barometer,bench_power_window_start_ns,56263
barometer,bench_word_idle_cycles,14
barometer,excepted_endpoints,800
barometer,exceptions,12
barometer,hold_slack_ns,0.048775
barometer,max_delays_ns,8.333
barometer,period_ns,8.333
barometer,setup_slack_ns,0.024409
barometer,synth_cells,46204
barometer,timed_endpoints,31676
