name,figure,value
sve,bench_chip_interval_cycles,12288
sve,bench_cycles,53726
sve,bench_pixel_latency_cycles,36
sve,bench_power_end_ns,445012
sve,bench_power_start_ns,137825
sve,bench_record_latency_cycles,12414
sve,cell_area_um2,883676
sve,core_area_um2,2.88954e+06
sve,die_area_um2,2.96506e+06
sve,excepted_endpoints,1538
sve,exceptions,10
sve,hold_slack_ns,0.069969
sve,max_delays_ns,8.333
sve,period_ns,8.333
sve,power_mw,29.1747
sve,record_latency_spread_cycles,0
sve,setup_slack_ns,0.253542
sve,synth_cells,57928
sve,timed_endpoints,24880
sve,wire_length_um,2.3341e+06
sve_eco1,bench_chip_interval_cycles,12288
sve_eco1,bench_cycles,53726
sve_eco1,bench_pixel_latency_cycles,36
sve_eco1,bench_power_end_ns,445012
sve_eco1,bench_power_start_ns,137825
sve_eco1,bench_record_latency_cycles,12414
sve_eco1,cell_area_um2,937412
sve_eco1,core_area_um2,2.88954e+06
sve_eco1,die_area_um2,2.96506e+06
sve_eco1,excepted_endpoints,1730
sve_eco1,exceptions,10
sve_eco1,hold_slack_ns,0.086032
sve_eco1,max_delays_ns,8.333
sve_eco1,period_ns,8.333
sve_eco1,power_mw,50.9531
sve_eco1,record_latency_spread_cycles,0
sve_eco1,setup_slack_ns,0.534216
sve_eco1,synth_cells,59825
sve_eco1,timed_endpoints,24955
sve_eco1,wire_length_um,2.31947e+06
