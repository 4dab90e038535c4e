# Context top: the tile from its LEF abstract and timing model, timed in
# one mode at one corner with the hand-off SDC's clocks, drives, loads and
# port budgets on the top's own ports

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set here [file dirname [info script]]
set flow [file normalize $here/../../flow]

source $flow/handoff_libraries.tcl
source $flow/handoff_groups.tcl

# The cell libraries give the driving cell. The model's checks already
# hold the tile's derates and inner case analysis.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_FILE)
read_handoff_libraries $corner
read_liberty $::env(LIBERTY_FILE)
read_verilog $here/dpd_context.v
link_design dpd_context

# Top constraints
# Only lines that name top ports or clocks carry over: the exceptions and
# the case analysis on inner pins stay inside the model. The derates carry
# over as well, because the model's delay arcs (clock to output) are written
# without them, and the top scales them as it scales any cell's delays.
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set kept 0
foreach line $lines {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load|set_input_delay|set_output_delay|set_timing_derate) } $line]
      || [regexp {^set_case_analysis \S+ \[get_ports } $line]} {
    eval $line
    incr kept
  }
}
puts "context: $kept constraint lines from $::env(HANDOFF_SDC)"
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
handoff_port_report $mode $corner context $::env(PORT_REPORT)
