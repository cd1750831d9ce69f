name,figure,value
bpd,bench_cycles,148473
bpd,bench_fits_per_1000_cycles,1000
bpd,bench_latency_cycles,18
bpd,cell_area_um2,723190
bpd,core_area_um2,5.59146e+06
bpd,die_area_um2,5.6943e+06
bpd,excepted_endpoints,32
bpd,exceptions,9
bpd,hold_slack_ns,0.062098
bpd,max_delays_ns,6.6665
bpd,period_ns,13.333
bpd,power_mw,131.683
bpd,setup_slack_ns,0.065524
bpd,synth_cells,70227
bpd,timed_endpoints,38768
bpd,wire_length_um,3.49864e+06
