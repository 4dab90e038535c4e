# Port slacks of the tile itself in one mode at one corner, for the
# context check. The constraints are the hand-off SDC as written, drivers
# included, because the context top drives the model the same way.

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

source [file dirname [info script]]/handoff_libraries.tcl
source [file dirname [info script]]/handoff_groups.tcl
read_handoff_libraries $corner
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
handoff_port_report $mode $corner tile $::env(PORT_REPORT)
