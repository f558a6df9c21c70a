name,figure,value
opm,bench_radix4_stage_cycles,133
opm,bench_read_latency,5
opm,cell_area_um2,11571.6
opm,core_area_um2,38635.8
opm,die_area_um2,39489.6
opm,excepted_endpoints,92
opm,exceptions,14
opm,hold_slack_ns,0.004775
opm,max_delays_ns,11
opm,period_ns,1
opm,power_mw,156.433
opm,setup_slack_ns,0.034517
opm,synth_cells,56877
opm,timed_endpoints,63852
opm,wire_length_um,1.13995e+06
