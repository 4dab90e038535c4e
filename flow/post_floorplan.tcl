# After the floorplan

source [file dirname [info script]]/scan_swap.tcl

# The swap builds each flop anew under its old name, and the timing
# exceptions that named the old instances go with them. Reading the
# constraints again restores them before the step writes its SDC.
read_sdc $::env(TILE_SDC_FILE)
