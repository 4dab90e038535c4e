# SDF of the routed layout at one corner, for the timed clock switch check

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TIMING_CORNER)

# Libraries of this corner only
# Each corner is written in a session of its own, as the stage timing is.
source $::env(FLOW_DIR)/libraries.tcl
foreach library $::corner_libraries($corner) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# Constraints
# The mode holds the unused functional leg shut and test_mode low with case
# analysis, and the timer writes zero delays for arcs that a constant
# blocks. Both are taken off, so that both legs and the mux logic get their
# own delays. The scan_clk leg stays shut, because scan_clk is held low in
# the check.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_pins {u_core_clk_mux.u_leg_w.u_icg/GCLK u_core_clk_mux.u_leg_n.u_icg/GCLK}]
unset_case_analysis [get_ports test_mode]

# Parasitics
source $platform/setRC.tcl
read_spef $::env(SPEF_FILE)

# Delays
write_sdf -digits 3 -include_typ $::env(SDF_FILE)
puts "clock_switch_sdf: $corner written to $::env(SDF_FILE)"
