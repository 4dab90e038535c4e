# Parasitics of a routed database

set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(ODB_FILE)

# The flow's own extraction runs with the platform's layer values loaded,
# and they change the result, so they are loaded here too. Their via values
# are in kohm, the unit that the Liberty files set, so a library is read
# first. Without one they were read as ohms and every via came out at
# about zero.
source [file dirname [info script]]/libraries.tcl
foreach library $::corner_libraries(slow) {
  read_liberty $library
}
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
