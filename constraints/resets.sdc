# Raw resets, bounded by one period of the clock that they reach. Both
# change at any phase and are taken only by synchronizers, so their hold
# checks are dropped. The mode file sets core_period and apb_period in ps.

# rst_n reaches the core only at the first stage of the core reset
# synchronizer, which asserts and releases on the core clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_rst_sync.meta_q*/D]
set_false_path -hold -from [get_ports rst_n]

# rst_n also forces each functional leg of the core clock mux to clk_w
# through a synchronizer in that leg's own clock.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_clk_mux.u_sync_reset_w.meta_q*/D]
set_max_delay 1017 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_clk_mux.u_sync_reset_n.meta_q*/D]

# The APB slave sees the core reset through a synchronizer of its own for
# BUS_STATUS.core_reset.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_apb.u_core_reset_sync.meta_q*/D]

# presetn reaches the APB slave through the APB reset synchronizer.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
