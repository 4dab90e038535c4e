# Before the floorplan

# The stock floorplan step repairs timing before any later step bars the
# platform's cells, so it could leave cells that those steps must not use
# (plain flops other than LVT, or ones with no scan twin).
set_dont_use $::env(DONT_USE_CELLS)
