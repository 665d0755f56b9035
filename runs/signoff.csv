name,figure,value
typhoon_dpd,bench_latency_cycles,76
typhoon_dpd,bench_reduce_cycles,58910
typhoon_dpd,bench_samples_per_cycle,1
typhoon_dpd,bench_solve_cycles,16306
typhoon_dpd,cell_area_um2,20328.4
typhoon_dpd,core_area_um2,41273.2
typhoon_dpd,die_area_um2,43083.1
typhoon_dpd,excepted_endpoints,656
typhoon_dpd,exceptions,16
typhoon_dpd,hold_slack_ns,0.003169
typhoon_dpd,max_delays_ns,12.3563
typhoon_dpd,period_ns,1
typhoon_dpd,power_mw,68.2498
typhoon_dpd,setup_slack_ns,0.028843
typhoon_dpd,synth_cells,137867
typhoon_dpd,timed_endpoints,112315
typhoon_dpd,wire_length_um,691515
