name,figure,value
barometer,bench_pass_cycles,205068
barometer,bench_power_window_end_ns,56655
barometer,bench_power_window_start_ns,56255
barometer,bench_word_idle_cycles,14
barometer,cell_area_um2,895796
barometer,core_area_um2,2.894e+06
barometer,die_area_um2,2.95936e+06
barometer,excepted_endpoints,684
barometer,exceptions,12
barometer,hold_slack_ns,0.035931
barometer,max_delays_ns,8.333
barometer,period_ns,8.333
barometer,power_mw,63.9941
barometer,setup_slack_ns,0.147327
barometer,synth_cells,46204
barometer,timed_endpoints,31676
barometer,wire_length_um,3.79008e+06
barometer_1v5,bench_pass_cycles,205068
barometer_1v5,bench_power_window_end_ns,56655
barometer_1v5,bench_power_window_start_ns,56255
barometer_1v5,bench_word_idle_cycles,14
barometer_1v5,cell_area_um2,900287
barometer_1v5,core_area_um2,2.894e+06
barometer_1v5,die_area_um2,2.95936e+06
barometer_1v5,excepted_endpoints,698
barometer_1v5,exceptions,12
barometer_1v5,hold_slack_ns,0.005675
barometer_1v5,max_delays_ns,8.333
barometer_1v5,period_ns,8.333
barometer_1v5,power_mw,64.0941
barometer_1v5,setup_slack_ns,0.155332
barometer_1v5,synth_cells,45616
barometer_1v5,timed_endpoints,31714
barometer_1v5,wire_length_um,3.80286e+06
metal_eco,bench_pass_cycles,205068
metal_eco,bench_power_window_end_ns,56655
metal_eco,bench_power_window_start_ns,56255
metal_eco,bench_word_idle_cycles,14
metal_eco,cell_area_um2,895796
metal_eco,core_area_um2,2.894e+06
metal_eco,die_area_um2,2.95936e+06
metal_eco,excepted_endpoints,684
metal_eco,exceptions,12
metal_eco,hold_slack_ns,0.035994
metal_eco,max_delays_ns,8.333
metal_eco,period_ns,8.333
metal_eco,power_mw,63.9945
metal_eco,setup_slack_ns,0.14754
metal_eco,synth_cells,46204
metal_eco,timed_endpoints,31676
metal_eco,wire_length_um,3.79019e+06
pass_timeout,bench_pass_cycles,205068
pass_timeout,bench_power_window_end_ns,56655
pass_timeout,bench_power_window_start_ns,56255
pass_timeout,bench_word_idle_cycles,14
pass_timeout,cell_area_um2,895796
pass_timeout,core_area_um2,2.894e+06
pass_timeout,die_area_um2,2.95936e+06
pass_timeout,excepted_endpoints,686
pass_timeout,exceptions,12
pass_timeout,hold_slack_ns,0.035994
pass_timeout,max_delays_ns,8.333
pass_timeout,period_ns,8.333
pass_timeout,power_mw,64.0135
pass_timeout,setup_slack_ns,0.14754
pass_timeout,synth_cells,46716
pass_timeout,timed_endpoints,31684
pass_timeout,wire_length_um,3.79352e+06
