# Request and acknowledge crossing between pclk and the core clock, in the
# functional modes. Each path is bounded by one core clock period, the
# faster end, and its hold check is dropped because the receiving side
# samples it only after a synchronized handshake edge. The mode file sets
# core_period in ps.

# Request, acknowledge, core busy, and the core half's joined flag and its
# confirmation into their two-stage synchronizers
set handshake [get_pins {u_apb.u_req_sync.meta_q*/D u_apb.u_ack_sync.meta_q*/D u_apb.u_busy_sync.meta_q*/D
  u_apb.u_joined_sync.meta_q*/D u_apb.u_confirm_sync.meta_q*/D}]
set_max_delay $core_period -ignore_clock_latency -to $handshake
set_false_path -hold -to $handshake

# The held APB access is stable from before the request rises until the
# acknowledge has been seen, and the core takes it once req_sync is high.
set held_access [get_cells {u_apb.write_q* u_apb.addr_q* u_apb.wdata_q* u_apb.strb_q*}]
set core_fields [get_pins {u_apb.cb_write*/D u_apb.cb_addr*/D u_apb.cb_wdata*/D u_apb.cb_strb*/D}]
set_max_delay $core_period -ignore_clock_latency -from $held_access -to $core_fields
set_false_path -hold -from $held_access -to $core_fields

# The read data is held in the core while the acknowledge stands, and the
# APB side takes it once ack_sync is high.
set core_read_data [get_cells u_apb.core_rdata_q*]
set apb_read_data [get_pins u_apb.rdata_hold_q*/D]
set_max_delay $core_period -ignore_clock_latency -from $core_read_data -to $apb_read_data
set_false_path -hold -from $core_read_data -to $apb_read_data
