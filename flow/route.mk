# Routing and final stage settings

ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Timing repair after the tree
# Hold is padded 10 ps past zero at either corner, because hold inside the
# tile reads a few ps worse when the top times it flat.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global routing
# The stock step repairs slew, setup and hold on the global routes, and it
# fails on any overflow left after its rounds, so detailed routing never
# starts from a congested route.
export PRE_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/post_global_route.tcl

# Detailed routing
# The router's seed is fixed so that a rerun of the same inputs gives the
# same wires.
export OR_SEED = 1

# Fill
# The platform's fill and decap cells of all three Vt, checked afterwards
# for rows left with empty sites.
export POST_FILLCELL_TCL = $(ROUTE_DIR)/post_fillcell.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(ROUTE_DIR)/pre_final_report.tcl
