# Synthesis of dpd_tile at the slow corner with gatesyn

lassign $argv netlist sdc_file sdc_dir threads
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Standard cells
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Memory macros
# Their views go last because the first library sets the units. The
# macros stay black boxes.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Barred cells
set_dont_use $env(DONT_USE_CELLS)

# Register rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Sources
read_rtl -top dpd_tile $env(RTL_DIR)/dpd_pkg.sv
foreach source [lsort [glob $env(RTL_DIR)/*.sv]] {
  if {[file tail $source] ne "dpd_pkg.sv"} {
    read_rtl $source
  }
}

# Constraints
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc_file
} else {
  read_sdc $sdc_file
}

# Hand-placed cells
# The clock gates, the OR cells that join the clock legs and the
# synchronizer flops must keep their shape and names.
set_dont_touch [get_cells {*.u_icg *.u_join *.u_join_* *.meta_q* *.sync_q*}]

synthesize
report_results
set stem [file rootname $netlist]
report_cell_usage -flat > $stem.cells.rpt
report_checks -path_count 10 -format end > $stem.paths.rpt
write_netlist $netlist

# Cell count, area and SLVT share
set total_cells ""
set slvt_cells 0
set channel [open $stem.cells.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+cells$} $line -> count area]} {
    set total_cells $count
    set total_area $area
  } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_SL$} $line -> count]} {
    incr slvt_cells $count
  }
}
close $channel
if {$total_cells eq "" || $total_cells == 0} {
  error "no cell count in $stem.cells.rpt"
}
set share [expr {100.0 * $slvt_cells / $total_cells}]
set summary [open $stem.summary w]
puts $summary [format "cells %d  area %.1f um2  SLVT %d (%.1f%%)" $total_cells $total_area $slvt_cells $share]
close $summary
if {$share > 32.0} {
  flow_warning [format "SLVT share %.1f%% is over the specification's 32%%" $share]
}
