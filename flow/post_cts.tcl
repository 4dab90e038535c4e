# Timing repair once the tree is built

source [file dirname [info script]]/clock_sinks.tcl

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
