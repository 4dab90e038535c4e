# Scan enable tree after placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_enable: no net on port scan_en"
}
set root_net [$port getNet]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Sinks below the port
#
# Any buffers or inverters that an earlier repair put on the net are
# removed, so the tree is built from the sinks alone. A sink behind an odd
# number of inverters would need the other polarity, which this tree does
# not give.
set sinks {}
set old_cells {}
set old_nets {}
set pending [list [list $root_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend old_nets [$output getNet]
          lappend pending [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
        }
      }
    } elseif {$inverted} {
      error "scan_enable: [$inst getName]/[[$iterm getMTerm] getName] sits behind an odd number of inverters"
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] == 0} {
  error "scan_enable: scan_en reaches no pin"
}
foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Recursive bisection
#
# A group is cut across its longer side until it has at most max_size
# members and spans at most max_span um in each direction. The cut shares
# out whole groups, so that the groups at the bottom come out nearly full.
# Each member is {object x y}.
proc bisect {members max_size max_span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $max_size && $width <= $max_span && $height <= $max_span} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set count [llength $sorted]
  set groups [expr {max(2, ($count + $max_size - 1) / $max_size)}]
  set half [expr {max(1, round(double($count) * ($groups / 2) / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_size $max_span] \
    [bisect [lrange $sorted $half end] $max_size $max_span]]
}

proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# One level of the tree
#
# Each group gets a buffer at its centre, which drives the group's pins on
# a new net. The buffers are returned as members of the next level up.
proc build_level {members max_size max_span cell level} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "scan_enable: no cell $cell"
  }
  set buffers {}
  set index 0
  foreach group [bisect $members $max_size $max_span] {
    # A cell and a net of one name break the netlist readers of sign-off
    set inst [odb::dbInst_create $block $master "scan_en_buffer_l${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_l${level}_$index"]
    $net setSigType SIGNAL
    foreach member $group {
      [lindex $member 0] connect $net
    }
    [$inst findITerm Y] connect $net
    lassign [centre $group] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend buffers [list [$inst findITerm A] $x $y]
    incr index
  }
  return $buffers
}

# Sinks as members
set members {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend members [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Levels
#
# About 32 scan enable pins fit a small leaf buffer within 40 um, and the
# levels above take up to eight children each, the last setting repeated
# up to the root. Slew is the only aim, because scan_en is held constant
# in every mode.
set levels {
  {32 40 BUFx4f_ASAP7_75t_L}
  {8 100 BUFx8_ASAP7_75t_L}
  {8 400 BUFx12f_ASAP7_75t_L}
}
set level 1
set counts {}
while {$level == 1 || [llength $members] > 1} {
  lassign [lindex $levels [expr {min($level, [llength $levels]) - 1}]] max_size max_span cell
  set members [build_level $members $max_size $max_span $cell $level]
  lappend counts [llength $members]
  incr level
}
[lindex $members 0 0] connect $root_net

# Legalize and keep
#
# Repair and the tree builder would resize or remove cells that they do not
# time. dont_touch keeps the tree as built, and later legalization only
# moves it.
detailed_placement
set tree_cells {}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_l* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]

# Slew at the pins
#
# The case analysis on scan_en is lifted for the report alone, and put
# back as the functional constraints have it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set worst 0.0
set worst_pin ""
foreach iterm $sinks {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "scan_enable: %d pins, buffers by level %s, %d old cells removed, worst slew %.1f ps at %s" \
  [llength $sinks] [join $counts /] [llength $old_cells] $worst $worst_pin]
