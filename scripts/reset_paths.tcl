# Raw reset paths of a gate netlist, which only synchronizer first stages may take

set raw_resets {rst_n presetn}
set first_stages {
  u_core_rst_sync.meta_q
  u_core_clk_mux.u_sync_reset_w.meta_q
  u_core_clk_mux.u_sync_reset_n.meta_q
  u_apb.u_core_reset_sync.meta_q
}

# presetn clears the APB reset synchronizer without a clock, and through it
# the APB slave's own registers, none of which drives a memory. It may reach
# these registers at any pin, and nothing else.
set apb_reset_registers {
  u_apb_rst_sync.meta_q
  u_apb_rst_sync.sync_q
  u_apb.state_q
  u_apb.wait_cycles_q
  u_apb.req_q
  u_apb.abandoned_q
  u_apb.timeout_q
  u_apb.ready_q
  u_apb.error_q
  u_apb.from_core_q
  u_apb.from_id_q
  u_apb.status_q
  u_apb.confirm_q
}

proc fail {message} {
  puts "reset_paths: $message"
  puts "reset_paths FAIL"
  exit 1
}

# Inputs
set project [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(RESET_PATHS_NETLIST)] || $::env(RESET_PATHS_NETLIST) eq ""} {
  fail "RESET_PATHS_NETLIST is not set"
}
set netlist $::env(RESET_PATHS_NETLIST)
set sdc [file join $project constraints clocks.sdc]
foreach file [list $netlist $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Slow corner libraries and macro views
if {[catch {
  source [file join $project flow libraries.tcl]
  foreach library $::corner_libraries(slow) {
    read_liberty $library
  }
} message]} {
  fail "libraries: $message"
}

# Design
if {[catch {
  read_verilog $netlist
  link_design dpd_tile
} message]} {
  fail "cannot load $netlist: $message"
}

# Clocks and raw reset arrivals
#
# The mode files are left out on purpose, because their case analysis and
# reset exceptions can hide paths from the raw resets. Only the source
# clocks are read, and each raw reset gets an arrival, without which the
# timer leaves an input untimed.
if {[catch {
  read_sdc $sdc
  set_input_delay 0 -clock clk_w [get_ports rst_n]
  set_input_delay 0 -clock pclk [get_ports presetn]
} message]} {
  fail "constraints: $message"
}

# The timer stops at set and clear pins unless their arcs to the outputs
# are enabled, which would hide every register behind an asynchronous
# clear. Recovery and removal checks stay on, so that a raw reset at a set
# or clear pin ends a timed path.
set ::sta_preset_clear_arcs_enabled 1
set ::sta_recovery_removal_checks_enabled 1

# Allowed endpoints
set allowed {}
foreach stage $first_stages {
  set pattern "^[string map {. \\.} $stage](\\\$\\S*|_reg)?\$"
  set found {}
  foreach cell [get_cells -quiet "$stage*"] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    fail "first stage $stage is missing from $netlist ([llength $found] cells match)"
  }
  set cell [lindex $found 0]
  set data [get_pins -quiet -of_objects $cell -filter "name == D"]
  set clocked [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {$data eq "" || $clocked eq ""} {
    fail "first stage [get_full_name $cell] is not a register with a D pin"
  }
  dict set allowed [get_full_name $data] $stage
}

# Register of a pin, with its bit index and the synthesis suffix taken off
proc register_base {pin} {
  set base [join [lrange [split $pin /] 0 end-1] /]
  regsub {\$.*$} $base {} base
  regsub {\[[0-9]+\]$} $base {} base
  regsub {_reg$} $base {} base
  return $base
}

# Timing paths
set ports [get_ports $raw_resets]
if {[llength $ports] != [llength $raw_resets]} {
  fail "$netlist lacks one of the ports $raw_resets"
}
if {[catch {
  set path_ends [find_timing_paths -from $ports -unconstrained -path_delay min_max \
    -group_path_count 10000000 -endpoint_path_count 1]
} message]} {
  fail "path search: $message"
}
set endpoints [dict create]
foreach path_end $path_ends {
  set pin [get_full_name [get_property $path_end endpoint]]
  set start [get_full_name [get_property $path_end startpoint]]
  set role [expr {[$path_end is_unconstrained] ? "unconstrained" : [$path_end check_role]}]
  dict lappend endpoints $pin [list $start $role]
}

# Structural walk
#
# The walk crosses wires and cell arcs and, from any set or clear pin
# that it reaches, goes on from that register's outputs. A pin that it
# finds without a timing path still counts as an endpoint, so that the
# check does not rest on the path search alone.
set walked [dict create]
set sources $ports
while {[llength $sources] > 0} {
  set next {}
  foreach pin [get_fanout -from $sources -endpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $walked $name] || $name in $raw_resets} {
      continue
    }
    dict set walked $name 1
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Set/Clr"} {
        lappend next [get_property $edge to_pin]
      }
    }
  }
  set sources $next
}
set walk_only 0
foreach name [dict keys $walked] {
  if {![dict exists $endpoints $name]} {
    dict set endpoints $name [list [list - "no timing path"]]
    incr walk_only
  }
}

# Judgement
if {[dict size $endpoints] == 0} {
  fail "no path starts at [join $raw_resets { or }] in $netlist"
}
puts "reset_paths: $netlist, [dict size $endpoints] endpoints of paths from [join $raw_resets { and }]"
set inside {}
set outside {}
set apb_slave {}
foreach pin [lsort [dict keys $endpoints]] {
  set starts {}
  set roles {}
  foreach entry [dict get $endpoints $pin] {
    lassign $entry start role
    if {$start ni $starts} {
      lappend starts $start
    }
    if {$role ni $roles} {
      lappend roles $role
    }
  }
  set line "$pin (from [join [lsort $starts] {, }]; [join [lsort $roles] {, }])"
  if {[dict exists $allowed $pin]} {
    lappend inside $pin
    puts "reset_paths: first stage $line"
  } elseif {$starts eq {presetn} && [register_base $pin] in $apb_reset_registers} {
    lappend apb_slave $pin
    puts "reset_paths: APB slave $line"
  } else {
    lappend outside $pin
    puts "reset_paths: outside $line"
  }
}
set unreached {}
foreach pin [dict keys $allowed] {
  if {$pin ni $inside} {
    lappend unreached $pin
    puts "reset_paths: no raw reset reaches first stage $pin"
  }
}
if {$walk_only > 0} {
  puts "reset_paths: $walk_only endpoints were found by the walk but not by the path search"
}
set apb_synchronizer 0
foreach pin $apb_slave {
  if {[register_base $pin] eq "u_apb_rst_sync.meta_q"} {
    incr apb_synchronizer
  }
}
if {$apb_synchronizer == 0} {
  puts "reset_paths: presetn does not reach the APB reset synchronizer u_apb_rst_sync.meta_q"
}
puts [format "reset_paths: %d endpoints, %d at synchronizer first stages, %d in the APB slave from presetn, %d outside them, %d first stages unreached" \
  [dict size $endpoints] [llength $inside] [llength $apb_slave] [llength $outside] [llength $unreached]]
if {[llength $outside] > 0 || [llength $unreached] > 0 || $apb_synchronizer == 0} {
  puts "reset_paths FAIL"
  exit 1
}
puts "reset_paths PASS"
