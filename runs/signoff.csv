name,figure,value
vbf_partition,bench_latency_cycles,17
vbf_partition,bench_voxels_per_kcycle,1000
vbf_partition,cell_area_um2,632770
vbf_partition,core_area_um2,1.75848e+06
vbf_partition,die_area_um2,1.773e+06
vbf_partition,excepted_endpoints,134
vbf_partition,exceptions,10
vbf_partition,hold_slack_ns,0.073023
vbf_partition,max_delays_ns,59.7656
vbf_partition,period_ns,9.76562
vbf_partition,power_mw,23.9336
vbf_partition,setup_slack_ns,0.462011
vbf_partition,synth_cells,35382
vbf_partition,timed_endpoints,13055
vbf_partition,wire_length_um,2.07711e+06
vbf_top,bench_latency_cycles,17
vbf_top,bench_voxels_per_kcycle,1000
vbf_top,cell_area_um2,828108
vbf_top,core_area_um2,9.39075e+06
vbf_top,die_area_um2,9.42243e+06
vbf_top,excepted_endpoints,3940
vbf_top,exceptions,31
vbf_top,hold_slack_ns,0.03294
vbf_top,max_delays_ns,79.7656
vbf_top,period_ns,9.76562
vbf_top,power_mw,154.446
vbf_top,setup_slack_ns,0.144203
vbf_top,synth_cells,33553
vbf_top,timed_endpoints,26947
vbf_top,wire_length_um,4.63173e+06
