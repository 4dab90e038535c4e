# Setup timing of a saved stage at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary -digits 1
report_checks -path_delay max -digits 1
