# Timing repair after a stock clock tree

# Without the clock structure hooks the memories stay on the tree builder's
# own tree, so there are no macro clock pins to hang back on.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
