# After global routing

# Antennas
# The kit's technology LEF states no antenna rules, so the check counts
# nothing today. A repair, if one is ever needed, is followed by an
# incremental route of the nets that it touched.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/grt_antenna_check.log]
if {$antenna_nets > 0} {
  global_route -start_incremental
  repair_antennas -ratio_margin 10
  detailed_placement
  global_route -end_incremental
  check_antennas
}
