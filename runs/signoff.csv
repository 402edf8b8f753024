name,figure,value
vbf_partition,bench_latency_cycles,17
vbf_partition,bench_voxels_per_kcycle,1000
vbf_partition,cell_area_um2,635475
vbf_partition,core_area_um2,1.773e+06
vbf_partition,die_area_um2,1.773e+06
vbf_partition,excepted_endpoints,130
vbf_partition,exceptions,9
vbf_partition,hold_slack_ns,0.123001
vbf_partition,max_delays_ns,59.7656
vbf_partition,period_ns,9.76562
vbf_partition,power_mw,24.1452
vbf_partition,setup_slack_ns,0.284327
vbf_partition,synth_cells,35382
vbf_partition,timed_endpoints,13059
vbf_partition,wire_length_um,1.9752e+06
