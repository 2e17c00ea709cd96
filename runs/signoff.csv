name,figure,value
seymouria_dpd,bench_iteration_cycles,27201
seymouria_dpd,cell_area_um2,8434.91
seymouria_dpd,core_area_um2,58973.2
seymouria_dpd,die_area_um2,61222
seymouria_dpd,excepted_endpoints,540
seymouria_dpd,exceptions,11
seymouria_dpd,hold_slack_ns,0.00304
seymouria_dpd,max_delays_ns,0.9
seymouria_dpd,period_ns,0.941
seymouria_dpd,power_mw,131.629
seymouria_dpd,setup_slack_ns,0.026749
seymouria_dpd,synth_cells,52642
seymouria_dpd,timed_endpoints,43807
seymouria_dpd,wire_length_um,638747
