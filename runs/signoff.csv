name,figure,value
dpd_tile,bench_latency_cycles,9
dpd_tile,bench_mac_lanes,6
dpd_tile,bench_training_cycles,28711
dpd_tile,cell_area_um2,13263.7
dpd_tile,core_area_um2,78237.4
dpd_tile,die_area_um2,79484.3
dpd_tile,excepted_endpoints,494
dpd_tile,exceptions,45
dpd_tile,hold_slack_ns,0.007397
dpd_tile,max_delays_ns,11.731
dpd_tile,period_ns,0.714
dpd_tile,power_mw,215.687
dpd_tile,setup_slack_ns,0.020825
dpd_tile,synth_cells,76060
dpd_tile,timed_endpoints,99635
dpd_tile,training_cycle_margin,61
dpd_tile,wire_length_um,1.01012e+06
