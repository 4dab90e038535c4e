# Core clock insertion and skew of a built tree at SS, in a fresh session

set insertion_limit 380.0
set skew_limit 60.0
set sources {wideband clk_w narrowband clk_n}

proc fail {message} {
  puts "clock_report: $message"
  puts "clock_report FAIL"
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
if {![dict exists $sources $mode]} {
  fail "mode $mode has no core clock source"
}
set source_port [dict get $sources $mode]
set sdc [setting CLOCK_SDC [file join $project constraints $mode.sdc]]
foreach file [list $design $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Slow corner libraries
set platform [setting FLOW_HOME]/platforms/asap7
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x28}
if {[catch {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} message]} {
  fail "libraries: $message"
}

# Design
if {[catch {
  if {[file extension $design] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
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

if {[catch {read_sdc $sdc} message]} {
  fail "constraints $sdc: $message"
}
set_propagated_clock [all_clocks]

# Parasitics
#
# Without extracted parasitics the clock wires are estimated on M5, where
# the tree is routed, as the clock tree step does.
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
# The walk starts at the mux output and passes buffers, inverters and clock
# gates. Every register or macro clock pin that it reaches is a sink, so the
# mux's own flops on the legs are left out.
set sinks {}
set macro_sinks 0
set buffers 0
set others {}
set pending [list $root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
      if {![regexp {^ICG} [$master getName]]} {
        incr buffers
      }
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
      if {[$master isBlock]} {
        incr macro_sinks
      }
    } else {
      lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no register below [$root getName]"
}
if {$buffers == 0} {
  fail "the core clock has no tree"
}
if {[llength $others] > 0} {
  puts "clock_report: note [llength $others] clock loads that are no register clock pin, such as [lindex $others 0]"
}

# Arrivals from the source port
#
# Case analysis in the mode shuts the other legs, so every sink is clocked
# from this port alone. A sink without a finite arrival is unclocked and
# fails the report.
set earliest {}
set latest {}
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks have no clock arrival, such as [lindex $unclocked 0]"
}

set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion_result [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
set skew_result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]

puts "clock_report: $mode from $source_port, [llength $sinks] sinks ([expr {[llength $sinks] - $macro_sinks}] registers, $macro_sinks macros), $buffers tree buffers, parasitics $parasitics"
set legs {}
foreach leg {w n} {
  set gate_clock [get_pins -quiet u_core_clk_mux.u_leg_$leg.u_icg/CLK]
  if {$gate_clock ne ""} {
    lappend legs [format "clk_%s %.1f ps" $leg [get_property $gate_clock arrival_max_rise]]
  }
}
puts "clock_report: legs to their gates [join $legs {, }]"
puts [format "clock_report: earliest %.1f ps at %s" {*}$earliest]
puts [format "clock_report: latest %.1f ps at %s" {*}$latest]
puts [format "%s insertion_ps %.1f %s (limit %.0f)" $mode $insertion $insertion_result $insertion_limit]
puts [format "%s skew_ps %.1f %s (limit %.0f)" $mode $skew $skew_result $skew_limit]
if {$insertion_result ne "PASS" || $skew_result ne "PASS"} {
  puts "clock_report FAIL"
  exit 1
}
puts "clock_report PASS"
