# Timing ECO on the routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set hold_margin $::env(HOLD_SLACK_MARGIN)

set modes {wideband narrowband shift}

# Libraries
source [file dirname [info script]]/libraries.tcl
foreach corner {slow fast} {
  foreach library $::corner_libraries($corner) {
    read_liberty $library
  }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Modes and scenes
# Every mode is timed at both corners in this one session, so that a hold
# buffer for the shift mode is weighed against setup in the functional
# modes.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
read_spef -name routed $::env(SPEF_FILE)
foreach mode $modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner) -spef routed
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Worst setup and hold over all scenes
proc report_scenes {label} {
  global modes
  set setup {}
  set hold {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      lappend setup [worst_slack -max -scene $scene]
      lappend hold [worst_slack -min -scene $scene]
      puts [format "eco: %s %-16s setup %7.1f ps  hold %7.1f ps" $label $scene [lindex $setup end] [lindex $hold end]]
    }
  }
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
lassign [report_scenes before] setup_before hold_before

# Core clock phases
# The wideband core clock must keep both phases at 357 ps, half the clk_w
# period, so every sink needs its fall and rise delays nearly equal. In the
# tree of run r20 the mux output's fall came 6.3 ps early at SS, which
# shortens its high phase, while the sequencer and MAC branches came up to
# 4.8 ps late at FF, which shortens their low phase, and the twelve sinks
# of leaf 201 came 4.3 ps late at SS.
#
# A NAND2x2 in LVT closes the join. Its fall lands 1.7 ps later at SS and
# 0.1 ps later at FF than the NAND2x1's, and its sharper edge takes 0.2 ps
# off the tree's own lag at FF. Leaf 201 becomes a BUFx6f. These two change
# size, so their nets are routed again. Every other swap only changes the
# threshold voltage, which keeps the cell's footprint, pins and wires. The
# MAC and sequencer gates and the sequencer's leaf 5, which drives three
# flops at the end of a 16 ps wire, go to LVT and RVT, which slows their
# rise a little more than their fall at FF. The legs' NOR2 and both leg
# gates go to LVT: the NOR2 alone would move the mux output's fall later
# at both corners, and the slower gates take most of that back at SS only,
# which leaves the fall 0.1 ps later at SS and 0.2 ps later at FF and
# both clocks 7 ps later at every sink. Each cell is named with the master
# that the tree of run r20 gave it, so that a changed tree stops here
# rather than taking a swap chosen for another.
set phase_cells {
  u_core_clk_mux.u_join      NAND2x1_ASAP7_75t_SL  NAND2x2_ASAP7_75t_L
  clkbuf_leaf_201__018130_   BUFx12f_ASAP7_75t_SL  BUFx6f_ASAP7_75t_SL
  u_cg_mac.u_icg             ICGx1_ASAP7_75t_SL    ICGx1_ASAP7_75t_L
  u_cg_seq.u_icg             ICGx1_ASAP7_75t_SL    ICGx1_ASAP7_75t_L
  clkbuf_leaf_5__018131_     BUFx12f_ASAP7_75t_SL  BUFx12f_ASAP7_75t_R
  u_core_clk_mux.u_join_legs NOR2x1_ASAP7_75t_SL   NOR2x1_ASAP7_75t_L
  u_core_clk_mux.u_leg_w.u_icg ICGx1_ASAP7_75t_SL  ICGx1_ASAP7_75t_L
  u_core_clk_mux.u_leg_n.u_icg ICGx1_ASAP7_75t_SL  ICGx1_ASAP7_75t_L
}
set phase_swaps {}
foreach {name old new} $phase_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock cell $name not found; the phase swaps belong to the tree of run r20"
  }
  set master [[$inst getMaster] getName]
  if {$master eq $new} {
    continue
  }
  if {$master ne $old} {
    error "eco: clock cell $name is a $master, not a $old; the phase swaps belong to the tree of run r20"
  }
  lappend phase_swaps $inst $new
}

# Nothing to mend
# Sign-off extracts its own parasitics, which put some hold paths a few ps
# lower than the flow's extraction does, so the ECO also runs while any
# hold slack is under the margin. The database is otherwise written as
# read, wires and fill included.
if {$setup_before >= 0 && $hold_before >= $hold_margin && [llength $phase_swaps] == 0} {
  puts "eco: no violation, database unchanged"
  write_db $::env(ECO_ODB_FILE)
  exit
}

# State before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set masters_before [dict create]
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Clock cells for the phases
# The join is kept from synthesis onwards, so its guard is lifted for the
# swap alone. A swap of threshold voltage alone keeps the cell's outline and
# pins, so the cell counts as unchanged below and keeps its wires.
foreach {inst new} $phase_swaps {
  set name [$inst getName]
  set before [$inst getMaster]
  set after [[ord::get_db] findMaster $new]
  if {$after eq "NULL"} {
    error "eco: no master $new for $name"
  }
  set same_cell [expr {[regsub {_ASAP7_75t_[A-Z]+$} [$before getName] {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $new {}]}]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $new
  $inst setDoNotTouch $kept
  if {$same_cell && [$before getWidth] == [$after getWidth] && [$before getHeight] == [$after getHeight]} {
    dict set masters_before $name $new
    puts "eco: clock cell $name now $new, wires kept"
  } else {
    puts "eco: clock cell $name now $new"
  }
}

# Repair
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Slew behind the hold buffers
# A hold buffer beside a far memory input turns the end of a long address
# wire into a cell input with a 320 ps limit, which the memory pin did not
# have. The design repair buffers such wires again.
repair_design -verbose

# Legalize new and resized cells only
# Every cell that kept its master is locked for the legalizer, so the wires
# around it stay valid, and gets its old status back afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [dict get $status_before [$inst getName]]
}

# Cells to rewire
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}

# Their neighbours in the row
# A new or wider cell can cover the way into a neighbour's pin, and the
# router then stops on a net that no repair touched, for want of an access
# point. The nets of cells that abut a changed cell are therefore routed
# again as well.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {2 * $dbu}]
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
    dict lappend by_row "[$box yMin] $x" $inst
  }
}
set reach [expr {$dbu / 2}]
set rewire [dict create]
foreach inst $changed {
  dict set rewire [$inst getName] $inst
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
    if {![dict exists $by_row "[$box yMin] $x"]} {
      continue
    }
    foreach neighbour [dict get $by_row "[$box yMin] $x"] {
      set other [$neighbour getBBox]
      if {[$other xMax] >= $x0 && [$other xMin] <= $x1} {
        dict set rewire [$neighbour getName] $neighbour
      }
    }
  }
}

# Nets to route again
# A net is routed again when its pins changed or when one of its cells is
# new, resized or beside such a cell.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name inst} $rewire {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $rewire] cells rewired, $destroyed nets unrouted"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_FILE) -or_seed 1 -verbose 1
set stream [open $::env(ECO_DRC_FILE)]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
if {$markers > 0} {
  error "eco: $markers router violations left, see $::env(ECO_DRC_FILE)"
}

# Fill and supplies
filler_placement {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
global_connect
check_placement
source [file dirname [info script]]/post_fillcell.tcl

write_db $::env(ECO_ODB_FILE)
report_scenes after
