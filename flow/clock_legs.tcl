# Core clock mux, clock legs and tree settings before the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock_legs: instance $name not found"
  }
  return $inst
}

# Place on the row grid
#
# The cell goes into the row that holds y, on the site nearest to x, in the
# row's own orientation or its mirror image. x and y are in DBU.
proc place_on_grid {inst x y mirrored} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set column [expr {round(double($x - $origin) / $site_width)}]
    set orientation [$row getOrient]
    if {$mirrored} {
      set orientation [dict get {R0 MY MX R180 MY R0 R180 MX} $orientation]
    }
    $inst setOrient $orientation
    $inst setLocation [expr {$origin + $column * $site_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "clock_legs: no row at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for [$inst getName]"
}

proc width_of {inst} {
  return [[$inst getMaster] getWidth]
}

# Mux cells and coarse gates in SLVT
set mux_cells {
  u_core_clk_mux.u_leg_w.u_icg
  u_core_clk_mux.u_leg_n.u_icg
  u_core_clk_mux.u_leg_s.u_icg
  u_core_clk_mux.u_join_legs
  u_core_clk_mux.u_join_scan
  u_core_clk_mux.u_join
}
set coarse_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_cg_*.u_icg} [$inst getName]]} {
    lappend coarse_gates [$inst getName]
  }
}
foreach name [concat $mux_cells $coarse_gates] {
  set inst [find_instance $name]
  set master [[$inst getMaster] getName]
  set slvt [regsub {_ASAP7_75t_[A-Z]+$} $master {_ASAP7_75t_SL}]
  if {$slvt ne $master} {
    replace_cell $name $slvt
  }
}

# Mux at the die centre
#
# The mux stands on the line midway between the clk_w and clk_n ports, at
# half the die height. The NOR2 that joins the two functional legs sits on
# the line, the clk_w gate west of it and the clk_n gate east of it as its
# mirror image, so both legs end alike. The NAND2 that closes the join
# takes the row above, between the scan gate and the scan leg's inverter.
set port_w [$block findBTerm clk_w]
set port_n [$block findBTerm clk_n]
if {$port_w eq "NULL" || $port_n eq "NULL"} {
  error "clock_legs: clk_w or clk_n port not found"
}
set box_w [$port_w getBBox]
set box_n [$port_n getBBox]
set line_x [expr {([$box_w xMin] + [$box_w xMax] + [$box_n xMin] + [$box_n xMax]) / 4}]
set port_y [$box_w yMax]

set die [$block getDieArea]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set gap [expr {4 * [$site getWidth]}]

set join_legs [find_instance u_core_clk_mux.u_join_legs]
set join_scan [find_instance u_core_clk_mux.u_join_scan]
set join [find_instance u_core_clk_mux.u_join]
set gate_w [find_instance u_core_clk_mux.u_leg_w.u_icg]
set gate_n [find_instance u_core_clk_mux.u_leg_n.u_icg]
set gate_s [find_instance u_core_clk_mux.u_leg_s.u_icg]
set join_x [expr {$line_x - [width_of $join_legs] / 2}]
place_on_grid $join_legs $join_x $centre_y 0
place_on_grid $gate_w [expr {$join_x - $gap - [width_of $gate_w]}] $centre_y 0
place_on_grid $gate_n [expr {$join_x + [width_of $join_legs] + $gap}] $centre_y 1
set upper_y [expr {$centre_y + $row_height}]
set nand_x [expr {$line_x - [width_of $join] / 2}]
place_on_grid $join $nand_x $upper_y 0
place_on_grid $join_scan [expr {$nand_x + [width_of $join] + $gap}] $upper_y 0
place_on_grid $gate_s [expr {$nand_x - $gap - [width_of $gate_s]}] $upper_y 0

# Leg flops in mirrored pairs
#
# The flops on each leg's own clock stand in the rows below the mux, each
# clk_w flop west of the line and its clk_n twin east of it as its mirror
# image, so that both legs carry nearly the same load. Sorted by name, the
# two lists pair up, because the names differ only in the leg letter. The
# clk_w leg has one flop more (the second stage of the synchronizer that
# brings the clk_n leg's reset report), which adds about one flop's clock
# pin to that leg and stands alone in the last row. They are kept as placed
# and sized.
proc leg_loads {port gate} {
  set names {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name ne $gate} {
      lappend names $name
    }
  }
  return [lsort $names]
}
set loads_w [leg_loads clk_w u_core_clk_mux.u_leg_w.u_icg]
set loads_n [leg_loads clk_n u_core_clk_mux.u_leg_n.u_icg]
if {abs([llength $loads_w] - [llength $loads_n]) > 1} {
  error "clock_legs: clk_w clocks [llength $loads_w] cells and clk_n [llength $loads_n] beside the gates"
}
set pair_row 1
foreach name_w $loads_w name_n $loads_n {
  set y [expr {$centre_y - $pair_row * $row_height}]
  if {$name_w ne ""} {
    set flop_w [find_instance $name_w]
    place_on_grid $flop_w [expr {$line_x - $gap / 2 - [width_of $flop_w]}] $y 0
  }
  if {$name_n ne ""} {
    set flop_n [find_instance $name_n]
    place_on_grid $flop_n [expr {$line_x + $gap / 2}] $y 1
  }
  incr pair_row
}
set leg_flops [concat $loads_w $loads_n]

# The rest of the mux gathers above it, beside the scan gate, and
# legalization spreads it out.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_core_clk_mux.*} $name] && [lsearch -exact [concat $mux_cells $leg_flops] $name] < 0} {
    $inst setLocation [expr {$line_x - [width_of $inst] / 2}] [expr {$centre_y + 3 * $row_height}]
    $inst setPlacementStatus PLACED
  }
}

# Matched clock legs
#
# Each leg is a chain of equal SLVT buffers spaced evenly from its port up
# the south centre channel to its gate. The clk_w chain runs just west of
# the line midway between the two ports and the clk_n chain is its mirror
# image east of it, so both legs have the same cells, the same wire and the
# same delay. Two stages about 37 um apart bring a leg to about 64 ps at
# SS, where four stages took about 88 ps with no sharper edge at the gate.
set leg_cell BUFx12f_ASAP7_75t_SL
set leg_count 2
set leg_master [[ord::get_db] findMaster $leg_cell]
if {$leg_master eq "NULL"} {
  error "clock_legs: no cell $leg_cell"
}
set leg_width [$leg_master getWidth]

set step [expr {($centre_y - $port_y) / ($leg_count + 1)}]

set leg_buffers {}
foreach {leg side} {w -1 n 1} {
  set net [[[$block findBTerm clk_$leg] getNet] getName]
  set x [expr {$side < 0 ? $line_x - $gap / 2 - $leg_width : $line_x + $gap / 2}]
  for {set stage 1} {$stage <= $leg_count} {incr stage} {
    set y [expr {$port_y + $stage * $step}]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [insert_buffer -net $net -buffer_cell $leg_cell -location $location \
      -buffer_name clk_${leg}_leg_buffer -net_name clk_${leg}_leg]
    set inst [$block findInst [get_full_name $buffer]]
    place_on_grid $inst $x $y [expr {$side > 0}]
    lappend leg_buffers $inst
    set net [[[$inst findITerm Y] getNet] getName]
  }
}

# The new net may lie on either side of each new buffer, so the leg nets
# are read back from the buffers.
set leg_nets {}
foreach inst $leg_buffers {
  foreach pin {A Y} {
    lappend leg_nets [[[$inst findITerm $pin] getNet] getName]
  }
}
set leg_nets [lsort -unique $leg_nets]

# Legalize around the fixed cells
detailed_placement

# Keep the legs as built
#
# Timing repair and the tree builder size or rebuffer hand-placed cells
# unless they are dont_touch. The legs get twice the width and spacing to
# keep their resistance and coupling low.
set_dont_touch [concat [lmap inst $leg_buffers {$inst getName}] $mux_cells $leg_flops]
foreach net $leg_nets {
  set_dont_touch [get_nets $net]
}
create_ndr -name clock_leg -width *2 -spacing *2
foreach net $leg_nets {
  assign_ndr -ndr clock_leg -net $net
}
puts "clock_legs: $leg_count x $leg_cell a leg, [format %.2f [expr {$step / double($dbu)}]] um apart, nets $leg_nets"

# Memory clock pins off the tree
#
# The tree builder puts macro clock pins on a tree of their own, which
# arrives well before the registers. They are taken off here and hung on
# the register tree after it is built, and the list is kept for that step.
set ::clock_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend ::clock_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::clock_macro_pins] == 0} {
  error "clock_legs: no macro clock pin found"
}
set pin_list [file join $::env(RESULTS_DIR) 4_macro_clock_pins.txt]
set stream [open $pin_list w]
foreach entry $::clock_macro_pins {
  puts $stream [join $entry " "]
}
close $stream
puts "clock_legs: [llength $::clock_macro_pins] macro clock pins taken off, listed in $pin_list"

# Tree settings
#
# The tree is routed on M5 (19 ohm/um), not at the platform's 51 ohm/um
# clock estimate. SLVT buffers alone keep the tree fast and free of
# inverted branches.
set_wire_rc -clock -layer M5
set_cts_config -buf_list {
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
