# Parasitics of the final layout for the hand-off

set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ODB_FILE)

# The platform's via values are given in kohm, the unit that its Liberty
# sets. Without a library loaded they would be read as ohms, and every via
# would come out at about zero, so the slow libraries are read first.
source [file dirname [info script]]/handoff_libraries.tcl
read_handoff_libraries SS
source $platform/setRC.tcl

# The platform has one set of extraction rules, so one SPEF serves the slow,
# typical and fast corners, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
