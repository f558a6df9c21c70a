name,figure,value
opm,bench_radix4_stage_cycles,133
opm,bench_read_latency,5
opm,cell_area_um2,11851.6
opm,core_area_um2,38635.8
opm,die_area_um2,39489.6
opm,excepted_endpoints,92
opm,exceptions,14
opm,hold_slack_ns,0.006033
opm,max_delays_ns,11
opm,period_ns,1
opm,power_mw,158.219
opm,setup_slack_ns,0.041691
opm,synth_cells,56710
opm,timed_endpoints,64316
opm,wire_length_um,1.14368e+06
opm_eco,bench_load_wait_cycles,60
opm_eco,bench_radix4_stage_cycles,133
opm_eco,bench_radix4_stage_cycles_loads,140
opm_eco,bench_radix4_stage_cycles_traffic,139
opm_eco,bench_radix4_stage_cycles_unloads,141
opm_eco,bench_read_latency,5
opm_eco,bench_unload_wait_cycles,97
opm_eco,cell_area_um2,11769.6
opm_eco,core_area_um2,38635.8
opm_eco,die_area_um2,39489.6
opm_eco,excepted_endpoints,96
opm_eco,exceptions,14
opm_eco,hold_slack_ns,0.005346
opm_eco,max_delays_ns,11
opm_eco,period_ns,1
opm_eco,power_mw,158.607
opm_eco,setup_slack_ns,0.041132
opm_eco,synth_cells,56368
opm_eco,timed_endpoints,64148
opm_eco,wire_length_um,1.1361e+06
