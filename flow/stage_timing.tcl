# Timing of a saved stage in one mode at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(STAGE)
set corner $::env(TIMING_CORNER)

# Libraries
source [file dirname [info script]]/libraries.tcl
foreach library $::corner_libraries($corner) {
  read_liberty $library
}
read_db $::env(ODB_FILE)

# Constraints
# Once the tree is built, the port budgets are taken against its mean
# arrival, and that needs the flag before the constraints are read.
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $platform/setRC.tcl
if {$stage in {routed final}} {
  read_spef $::env(SPEF_FILE)
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Summary
puts "timing $stage $::env(MODE) $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Constraint gaps
check_setup -verbose

# Worst paths
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary -digits 1
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format summary -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
