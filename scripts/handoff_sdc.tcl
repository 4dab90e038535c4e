#!/usr/bin/env tclsh
# Stand-alone SDC of one mode and corner for the hand-off views
#
# usage: tclsh scripts/handoff_sdc.tcl MODE CORNER ARRIVAL_FILE NETLIST OUTPUT
#
# The mode file is evaluated with every SDC command replaced by a writer, so
# that variables, loops and conditions come out resolved and the part files
# come out inline. The port budgets of ports.sdc count from the mean clock
# arrival at the port registers, which the sign-off helper measures on the
# layout. Here that arrival is taken from ARRIVAL_FILE (one line
# "arrival CLOCK PS" a clock) and added into each delay.

if {[llength $argv] != 5} {
  puts stderr "usage: tclsh scripts/handoff_sdc.tcl MODE CORNER ARRIVAL_FILE NETLIST OUTPUT"
  exit 2
}
lassign $argv mode corner arrival_file netlist output

set root [file normalize [file join [file dirname [info script]] ..]]
set mode_sdc [file join $root constraints $mode.sdc]
if {![file exists $mode_sdc]} {
  puts stderr "handoff_sdc: no constraints for mode $mode"
  exit 2
}

# Mean arrivals
set arrivals {}
set handle [open $arrival_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {![regexp {^arrival (\S+) (-?[0-9.]+)$} $line -> clock value]} {
    puts stderr "handoff_sdc: unparsed line in $arrival_file: $line"
    exit 1
  }
  dict set arrivals $clock $value
}
close $handle

# Names in the netlist
# Only the -quiet queries depend on what the layout holds, and the mode
# files test those for emptiness, so instance and net names are enough.
set names {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(?:wire|input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> range name]} {
    set name [string trimleft $name \\]
    dict set names [expr {$range eq "" ? $name : "$name\[0\]"}] 1
  } elseif {[regexp {^\s*[A-Za-z]\w*\s+(\\?\S+)\s+\(} $line -> name]} {
    dict set names [string trimleft $name \\] 1
  }
}
close $handle

# Brackets in an SDC pattern are bus indices, not a character class.
proc netlist_has {patterns} {
  foreach pattern $patterns {
    set pattern [string map {[ \\[ ] \\]} $pattern]
    foreach name [dict keys $::names] {
      if {[string match $pattern $name]} { return 1 }
    }
  }
  return 0
}

# Output
set lines {}
set shown {}

proc emit {text} { lappend ::lines $text }

# The comment block that leads to a line of a part file, once. Lines of
# code between them (a set, an if) are passed over, a blank line ends the
# search.
proc comment_above {file line} {
  set source [split [read_file $file] \n]
  set block {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $source $at]]
    if {$text eq ""} break
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block]} {
      break
    }
  }
  if {[llength $block] && ![dict exists $::shown $file,[join $block]]} {
    dict set ::shown $file,[join $block] 1
    emit ""
    foreach text $block { emit $text }
  }
}

# The leading comment of a part file, under its name
proc part_header {file} {
  set block {}
  foreach text [split [read_file $file] \n] {
    if {![string match "#*" $text]} break
    lappend block $text
  }
  emit ""
  emit "# [file join constraints [file tail $file]]"
  foreach text $block { emit $text }
}

proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# A query result stands for itself in the output.
proc query {text} { list "\[$text\]" }

proc word {arg} {
  if {[llength $arg] == 1 && [regexp {^\[(get|all)_} [lindex $arg 0]]} {
    return [lindex $arg 0]
  }
  if {$arg eq "" || [regexp {[\s\[\]\{\}\$\"\\;]} $arg]} {
    return "{$arg}"
  }
  return $arg
}

proc quiet_query {kind args} {
  set text [join [concat $kind [lmap arg $args { word $arg }]]]
  if {"-quiet" in $args} {
    set patterns [lindex $args end]
    if {[lsearch -exact $args -of_objects] >= 0} {
      set found [expr {[lindex $args end] ne ""}]
    } else {
      set found [netlist_has $patterns]
    }
    if {!$found} { return {} }
  }
  query $text
}

# Port delays against the mean arrival
# at_mean_arrival gives the clock and a mark, and the delay command then
# adds the arrival: an input is late by the budget after it, an output must
# be stable by the budget before the next one.
proc at_mean_arrival {clock} { list -clock $clock -at_mean_arrival }

proc port_delay {command frame args} {
  set at [lsearch -exact $args -at_mean_arrival]
  if {$at < 0} { return [sdc_command $command $frame {*}$args] }
  set args [lreplace $args $at $at]
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {![dict exists $::arrivals $clock]} {
    error "no arrival of $clock in the arrival file"
  }
  set arrival [dict get $::arrivals $clock]
  set side [expr {"-min" in $args ? "min" : "max"}]
  set budget [lindex $args end-1]
  if {![string is double -strict $budget]} { error "$command: budget $budget is not a number" }
  if {$command eq "set_input_delay"} {
    set delay [expr {$budget + $arrival}]
  } else {
    set delay [expr {$budget - $arrival}]
  }
  set args [lreplace $args end-1 end-1 [format %.1f $delay]]
  if {[dict exists $frame file]} { comment_above [dict get $frame file] [dict get $frame line] }
  emit "# $side budget $budget ps, $clock arrival $arrival ps"
  emit [join [concat $command [lmap arg $args { word $arg }]]]
}

proc sdc_command {command frame args} {
  if {[dict exists $frame file]} { comment_above [dict get $frame file] [dict get $frame line] }
  emit [join [concat $command [lmap arg $args { word $arg }]]]
}

# Evaluation
# Each writer is a proc in the reader, so that it can hand on the file and
# line of its caller.
set reader [interp create]
$reader alias sdc_command sdc_command
$reader alias port_delay port_delay
foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                 set_timing_derate set_max_delay set_false_path set_min_delay set_multicycle_path
                 set_max_transition set_max_fanout set_clock_groups set_disable_timing} {
  $reader eval [list proc $command args "sdc_command $command \[info frame -1\] {*}\$args"]
}
foreach command {set_input_delay set_output_delay} {
  $reader eval [list proc $command args "port_delay $command \[info frame -1\] {*}\$args"]
}
foreach kind {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_registers} {
  $reader alias $kind quiet_query $kind
}
$reader alias at_mean_arrival at_mean_arrival
$reader alias mean_clock_arrival apply {{clock args} { dict get $::arrivals $clock }}

# The sign-off helper is what this file stands in for, so it is not read.
$reader eval {rename source real_source}
$reader alias source_part apply {{file} {
  if {[string match /opt/* $file]} { return 0 }
  part_header $file
  return 1
}}
$reader eval {
  proc source {file} {
    if {![source_part $file]} return
    uplevel #0 [list real_source $file]
  }
}

if {[catch {$reader eval [list source $mode_sdc]} message]} {
  puts stderr "handoff_sdc: $mode_sdc: $message"
  exit 1
}

# File
set handle [open $output w]
puts $handle "# Constraints of dpd_tile in $mode mode at $corner, generated by scripts/handoff_sdc.tcl"
puts $handle "# from constraints/$mode.sdc and the routed layout. Times in ps, loads in fF."
puts $handle "#"
puts $handle "# Port delays count from the edge at the clock port. Each is the port"
puts $handle "# budget plus (inputs) or minus (outputs) the mean clock arrival at the port"
puts $handle "# registers at $corner, which the line above it states."
foreach text $lines { puts $handle $text }
close $handle
