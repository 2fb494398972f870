name,figure,value
gander_t1d,bench_cycles,65114
gander_t1d,bench_lane_symbols_per_kcycle,2224
gander_t1d,cell_area_um2,2.15147e+06
gander_t1d,core_area_um2,5.8816e+06
gander_t1d,die_area_um2,6.49345e+06
gander_t1d,die_aspect,1.48072
gander_t1d,excepted_endpoints,33270
gander_t1d,exceptions,24
gander_t1d,hold_slack_ns,0.039485
gander_t1d,max_delays_ns,8.695
gander_t1d,period_ns,8.695
gander_t1d,power_mw,148.238
gander_t1d,setup_slack_ns,0.010378
gander_t1d,synth_cells,98049
gander_t1d,timed_endpoints,231839
gander_t1d,wire_length_um,6.91603e+06
