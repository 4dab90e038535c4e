# Core clock phases at every sink of a built tree, one mode and corner a session

set phase_limit 357.0
set sources {wideband clk_w narrowband clk_n shift scan_clk}

proc fail {message} {
  puts "clock_phases: $message"
  puts "clock_phases FAIL"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Inputs
set project [file dirname [file dirname [file normalize [info script]]]]
set design [setting CLOCK_DESIGN]
set mode [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
if {![dict exists $sources $mode]} {
  fail "mode $mode has no core clock source"
}
if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set source_port [dict get $sources $mode]
set sdc [setting CLOCK_SDC [file join $project constraints $mode.sdc]]
foreach file [list $design $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Libraries of the corner
if {[catch {
  source [file join $project flow libraries.tcl]
  foreach library $::corner_libraries($corner) {
    read_liberty $library
  }
} message]} {
  fail "libraries: $message"
}

# Design
set platform [setting FLOW_HOME]/platforms/asap7
if {[catch {
  if {[file extension $design] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
      read_lef $platform/lef/$macro.lef
    }
    read_def $design
  } else {
    read_db $design
  }
} message]} {
  fail "cannot load $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}

set join [$block findInst u_core_clk_mux.u_join]
if {$join eq "NULL"} {
  fail "no core clock mux (u_core_clk_mux.u_join) in $design"
}
set root [[$join findITerm Y] getNet]
if {$root eq "NULL"} {
  fail "the core clock mux drives no net"
}

# Constraints without derates
#
# The derates stretch the rise and the fall of a clock path alike, so
# they are taken off, and each phase is that of the layout's own delays,
# as in the timed switch simulation.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "constraints $sdc: $message"
}
unset_timing_derate
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $source_port]
if {$clock eq ""} {
  fail "the constraints of $mode define no clock $source_port"
}
set period [get_property $clock period]

# Parasitics
set spef [setting CLOCK_SPEF none]
if {$spef ne "none"} {
  if {[catch {read_spef $spef} message]} {
    fail "parasitics $spef: $message"
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Core clock sinks
#
# The walk starts at the mux output and passes buffers, inverters and
# clock gates, so the registers behind the coarse gates count too.
set sinks {}
set pending [list $root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register below [$root getName]"
}

# Phases
#
# The arrivals hold the source's edge times, so the high phase at a sink
# runs from the rise's arrival to the fall's, and the low phase takes up
# the rest of the period.
set shortest_high {}
set shortest_low {}
set unclocked {}
foreach pin $sinks {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || abs($rise) > 1e6 || abs($fall) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set high [expr {$fall - $rise}]
  set low [expr {$period - $high}]
  if {$shortest_high eq "" || $high < [lindex $shortest_high 0]} {
    set shortest_high [list $high [get_full_name $pin]]
  }
  if {$shortest_low eq "" || $low < [lindex $shortest_low 0]} {
    set shortest_low [list $low [get_full_name $pin]]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks have no arrival of both edges, such as [lindex $unclocked 0]"
}
set port [get_ports $source_port]
set source_high [expr {[get_property $port arrival_max_fall] - [get_property $port arrival_max_rise]}]

set shortest [expr {min([lindex $shortest_high 0], [lindex $shortest_low 0])}]
set result [expr {$shortest >= $phase_limit ? "PASS" : "FAIL"}]
puts [format "clock_phases: %s %s from %s (period %.1f ps, high %.1f ps), %d sinks, parasitics %s" \
  $mode $corner $source_port $period $source_high [llength $sinks] $parasitics]
puts [format "clock_phases: shortest high phase %.1f ps at %s" {*}$shortest_high]
puts [format "clock_phases: shortest low phase %.1f ps at %s" {*}$shortest_low]
puts [format "%s %s shortest_phase_ps %.1f %s (limit %.0f)" $mode $corner $shortest $result $phase_limit]
if {$result ne "PASS"} {
  puts "clock_phases FAIL"
  exit 1
}
puts "clock_phases PASS"
