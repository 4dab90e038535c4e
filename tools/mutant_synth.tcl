# Synthesis of one mutant proof unit with gatesyn, every register kept

lassign $argv top netlist stages_dir threads sources boxes
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Standard cells
# The macros stay out, because the proof sources give their views.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Register rules
# A register that the mutant leaves constant would otherwise go, and the
# proof would then compare its power-up value against the reference's flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Sources and boxes
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

set_dont_touch [get_cells {*.u_icg *.u_join *.u_join_* *.meta_q* *.sync_q*}]

synthesize -stages $stages_dir
write_netlist $netlist
