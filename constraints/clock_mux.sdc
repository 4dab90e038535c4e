# Control of the core clock mux. Its flops run on the source clocks in
# every mode, so the select and the feedback between the legs cross clocks
# and are bounded by one period of the faster clock at either end. A
# synchronizer takes either value, so the hold checks are dropped. The
# mode file sets core_clock and core_period.

# The rate select leaves a core register for a synchronizer in each leg.
# Into the leg that drives the core in this mode it is an ordinary path.
if {$core_clock ne "clk_w"} {
  set_max_delay 714 -ignore_clock_latency -to [get_pins u_core_clk_mux.u_sync_select_w.meta_q*/D]
  set_false_path -hold -to [get_pins u_core_clk_mux.u_sync_select_w.meta_q*/D]
}
if {$core_clock ne "clk_n"} {
  set_max_delay [expr {min($core_period, 1017)}] -ignore_clock_latency -to [get_pins u_core_clk_mux.u_sync_select_n.meta_q*/D]
  set_false_path -hold -to [get_pins u_core_clk_mux.u_sync_select_n.meta_q*/D]
}

# Each functional leg opens only once it has seen the other leg's enable
# low through a synchronizer. Under reset the clk_w leg also waits for the
# clk_n leg to report that it has closed.
set_max_delay 714 -ignore_clock_latency -to [get_pins u_core_clk_mux.u_sync_open_n.meta_q*/D]
set_false_path -hold -to [get_pins u_core_clk_mux.u_sync_open_n.meta_q*/D]
set_max_delay 714 -ignore_clock_latency -to [get_pins u_core_clk_mux.u_sync_open_w.meta_q*/D]
set_false_path -hold -to [get_pins u_core_clk_mux.u_sync_open_w.meta_q*/D]
set_max_delay 714 -ignore_clock_latency -to [get_pins u_core_clk_mux.u_sync_closed_n.meta_q*/D]
set_false_path -hold -to [get_pins u_core_clk_mux.u_sync_closed_n.meta_q*/D]
