# Mean clock arrival at the port registers, from the committed constraints

set corner $::env(HANDOFF_CORNER)

source [file dirname [info script]]/handoff_libraries.tcl
read_handoff_libraries $corner
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The port budgets are measured on the loaded parasitics while the
# constraints are read, and a load set by them is timed right only once the
# SPEF is read again.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set out [open $::env(ARRIVAL_FILE) w]
puts $out "# mode $::env(HANDOFF_MODE) corner $corner"
foreach clock {clk_w clk_n pclk scan_clk} {
  puts $out [format "arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}
close $out
