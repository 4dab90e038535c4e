name,figure,value
dpd_tile,bench_latency_cycles,9
dpd_tile,bench_mac_lanes,6
dpd_tile,bench_training_cycles,28711
dpd_tile,cell_area_um2,13200.1
dpd_tile,core_area_um2,78237.4
dpd_tile,die_area_um2,79484.3
dpd_tile,excepted_endpoints,489
dpd_tile,exceptions,44
dpd_tile,hold_slack_ns,0.009868
dpd_tile,max_delays_ns,11.731
dpd_tile,period_ns,0.714
dpd_tile,power_mw,216.025
dpd_tile,setup_slack_ns,0.028504
dpd_tile,synth_cells,75605
dpd_tile,timed_endpoints,99584
dpd_tile,training_cycle_margin,61
dpd_tile,wire_length_um,1.01491e+06
