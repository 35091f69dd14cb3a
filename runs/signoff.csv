name,figure,value
comber_dwu,bench_ahb_gain_wait_cycles,8
comber_dwu,bench_cycles,36041
comber_dwu,bench_latency_cycles,58
comber_dwu,bench_pixels_per_cycle,0.8524
comber_dwu,bench_probe_samples,534
comber_dwu,bench_source_tiles,277
comber_dwu,bench_stall_cycles,1107
comber_dwu,bench_tile_fills,277
comber_dwu,bench_workload_end_ns,43272
comber_dwu,bench_workload_start_ns,10508.9
comber_dwu,cell_area_um2,22495.3
comber_dwu,core_area_um2,50661.9
comber_dwu,die_area_um2,52666.9
comber_dwu,excepted_endpoints,6893
comber_dwu,exceptions,17
comber_dwu,hold_slack_ns,0.01028
comber_dwu,max_delays_ns,13.709
comber_dwu,period_ns,0.909
comber_dwu,power_mw,104.786
comber_dwu,setup_slack_ns,0.020628
comber_dwu,synth_cells,150472
comber_dwu,timed_endpoints,75971
comber_dwu,wire_length_um,733776
comber_dwu_eco1,bench_ahb_gain_wait_cycles,8
comber_dwu_eco1,bench_cycles,36041
comber_dwu_eco1,bench_latency_cycles,58
comber_dwu_eco1,bench_pixels_per_cycle,0.8524
comber_dwu_eco1,bench_probe_samples,534
comber_dwu_eco1,bench_source_tiles,277
comber_dwu_eco1,bench_stall_cycles,1107
comber_dwu_eco1,bench_tile_fills,277
comber_dwu_eco1,bench_workload_end_ns,43272
comber_dwu_eco1,bench_workload_start_ns,10508.9
comber_dwu_eco1,cell_area_um2,22481.7
comber_dwu_eco1,core_area_um2,50661.9
comber_dwu_eco1,die_area_um2,52666.9
comber_dwu_eco1,excepted_endpoints,6898
comber_dwu_eco1,exceptions,16
comber_dwu_eco1,hold_slack_ns,0.0115
comber_dwu_eco1,max_delays_ns,13.409
comber_dwu_eco1,period_ns,0.909
comber_dwu_eco1,power_mw,104.621
comber_dwu_eco1,setup_slack_ns,0.015145
comber_dwu_eco1,synth_cells,150623
comber_dwu_eco1,timed_endpoints,75967
comber_dwu_eco1,wire_length_um,733657
