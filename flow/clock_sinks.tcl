# Memory clock pins back onto the register tree after the clock tree

set block [ord::get_db_block]

# Pins taken off before the tree
if {![info exists ::clock_macro_pins]} {
  set pin_list [file join $::env(RESULTS_DIR) 4_macro_clock_pins.txt]
  if {![file readable $pin_list]} {
    error "clock_sinks: no list of macro clock pins ($pin_list)"
  }
  set ::clock_macro_pins {}
  set stream [open $pin_list]
  foreach line [split [read $stream] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 3} {
      lappend ::clock_macro_pins $fields
    }
  }
  close $stream
}
if {[llength $::clock_macro_pins] == 0} {
  error "clock_sinks: the list of macro clock pins is empty"
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock_sinks: [$inst getName] has no input net"
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Leaf nets of the ungated core tree
#
# The walk starts at the mux output and follows buffers and inverters only.
# A leaf is a net that drives register clock pins with the polarity of the
# root and whose driver is a buffer, so its input net has that polarity too.
set join [$block findInst u_core_clk_mux.u_join]
if {$join eq "NULL"} {
  error "clock_sinks: no core clock mux (u_core_clk_mux.u_join)"
}
set root [[$join findITerm Y] getNet]
set leaves {}
set pending [list [list $root 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend pending [list $next [expr {$inverted ^ [is_inverter $inst]}]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && !$inverted && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]
      && ![is_inverter [$driver getInst]]} {
    lappend leaves $driver
  }
}
if {[llength $leaves] == 0} {
  error "clock_sinks: no leaf of the tree below [$root getName]"
}

# Leaves at the common level
#
# The tree builder balances some near registers with a shallow leaf behind
# a long wire. Its input net is far too early for a memory, so only leaves
# whose input arrives within 15 ps of the median leaf input are used.
set inputs {}
foreach driver $leaves {
  lappend inputs [arrival [[$driver getInst] findITerm A]]
}
set sorted_inputs [lsort -real $inputs]
set median_input [lindex $sorted_inputs [expr {[llength $sorted_inputs] / 2}]]
set level_leaves {}
foreach driver $leaves input $inputs {
  if {abs($input - $median_input) <= 15.0} {
    lappend level_leaves $driver
  }
}
if {[llength $level_leaves] == 0} {
  error "clock_sinks: no leaf near the median input arrival of [format %.1f $median_input] ps"
}

# One buffer for each memory, at the level of the registers around it
#
# The buffer stands beside the clock pin, outside the halo, and hangs on
# the parent net of one of the leaf buffers nearest the memory, so the
# memory is clocked one buffer below the same net as those registers. A
# memory clock pin loads about 25 fF, as much as a full leaf, so the buffer
# must drive like a leaf buffer. BUFx12 does with half the input load of
# BUFx12f, which keeps the parent nets, and the registers below them, on
# time. Upper tree nets are never used, because the extra loads there
# delay every register below them.
set macro_cell BUFx12_ASAP7_75t_SL
set candidate_count 6
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement
set leaf_arrivals {}
foreach driver $leaves {
  lappend leaf_arrivals [arrival $driver]
}
set leaf_arrivals [lsort -real $leaf_arrivals]
set median [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]

set macro_buffers {}
foreach entry $::clock_macro_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock_sinks: instance $inst_name not found"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "clock_sinks: $inst_name/$pin_name is missing or already connected"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "clock_sinks: $inst_name/$pin_name has no shape"
  }

  # Nearest leaves, each parent net once
  set by_distance {}
  foreach driver $level_leaves {
    lassign [[$driver getInst] getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [input_net [$driver getInst]]]
  }
  set parents {}
  foreach candidate [lsort -integer -index 0 $by_distance] {
    set parent [lindex $candidate 1]
    if {[lsearch -exact $parents $parent] < 0} {
      lappend parents $parent
    }
    if {[llength $parents] == $candidate_count} {
      break
    }
  }

  set box [$inst getBBox]
  set offset [expr {2 * $dbu}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  $iterm connect [lindex $parents 0]
  set buffer [insert_buffer -load_pins [get_pins $inst_name/$pin_name] \
    -buffer_cell $macro_cell \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clk_macro_buffer -net_name clk_macro]
  set buffer_inst [$block findInst [get_full_name $buffer]]

  # The parent that brings the clock pin nearest the median leaf
  set input [$buffer_inst findITerm A]
  set best ""
  set best_error 0.0
  foreach parent $parents {
    $input disconnect
    $input connect $parent
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $inst_name/$pin_name] arrival_max_rise] - $median)}]
    if {$best eq "" || $error < $best_error} {
      set best $parent
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  lappend macro_buffers [list $buffer_inst $inst_name/$pin_name]
}
detailed_placement

estimate_parasitics -placement
set worst_error 0.0
set worst_pin none
foreach entry $macro_buffers {
  set error [expr {[get_property [get_pins [lindex $entry 1]] arrival_max_rise] - $median}]
  if {abs($error) > abs($worst_error)} {
    set worst_error $error
    set worst_pin [lindex $entry 1]
  }
}
puts [format "clock_sinks: %d macro clock pins on %d of %d leaf nets, median leaf %.1f ps, farthest memory %+.1f ps at %s" \
  [llength $macro_buffers] [llength $level_leaves] [llength $leaves] $median $worst_error $worst_pin]
