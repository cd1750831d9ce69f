name,figure,value
bpd,bench_cycles,147419
bpd,bench_fits_per_1000_cycles,1000
bpd,bench_latency_cycles,18
bpd,cell_area_um2,712393
bpd,core_area_um2,5.58348e+06
bpd,die_area_um2,5.68627e+06
bpd,excepted_endpoints,68
bpd,exceptions,9
bpd,hold_slack_ns,0.060236
bpd,max_delays_ns,6.6665
bpd,period_ns,13.333
bpd,power_mw,130.346
bpd,setup_slack_ns,0.024949
bpd,synth_cells,69082
bpd,timed_endpoints,37351
bpd,wire_length_um,3.44756e+06
