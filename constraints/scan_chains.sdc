# Scan chains in the functional modes. The chains do not shift while
# scan_en is held low, but the kit's scan flops keep an SI setup check that
# no condition switches off, so the chain ends and any lockup latch cross
# between scan_clk, pclk and the core clock. They are bounded like the
# other crossings, by one core clock period with the hold check dropped,
# and the scan ports take no budget in these modes. The mode file sets
# core_period in ps.

# The chains are stitched after the first global placement, so a netlist
# from before that has nothing here to constrain.
set chain_heads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]
if {[llength $chain_heads]} {

  # Chain inputs and outputs
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]

  # Lockup latches where a chain passes from the core clock to pclk
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
  }
}
