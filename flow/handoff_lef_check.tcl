# Read the LEF abstract back and hold it to the routed layout: its outline,
# its pins, its supply pins, and M7 open over every reserved band. Bands and
# pins come from the routed DEF. Prints "lef check: pass" or stops with an
# error.

set def_file $::env(BANDS_DEF)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_FILE)

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster dpd_tile]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { error "lef check: no macro dpd_tile in $::env(LEF_FILE)" }

# Routed DEF: outline, pins and bands
set handle [open $def_file]
set section ""
set pins {}
set bands {}
set die {}
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
  } elseif {[regexp {^END (PINS|BLOCKAGES)} $line -> ended]} {
    set section ""
    if {$ended eq "BLOCKAGES"} break
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
    dict set pins [string map {\\ {}} $pin] 1
  } elseif {$section eq "BLOCKAGES" && [regexp {LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    lappend bands [list $x0 $x1]
  }
}
close $handle
if {[llength $die] != 4} { error "lef check: no DIEAREA in $def_file" }
if {![dict size $pins]} { error "lef check: no PINS in $def_file" }
if {![llength $bands]} { error "lef check: no M7 blockage in $def_file" }

set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_lef {value} { expr {round(double($value) * $::lef_units / $::def_units)} }
set failures {}

# Outline
set width [to_lef [expr {[lindex $die 2] - [lindex $die 0]}]]
set height [to_lef [expr {[lindex $die 3] - [lindex $die 1]}]]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend failures "size [$master getWidth] x [$master getHeight], the die is $width x $height"
}

# Pins
set supplies 0
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set lef_pins $name 1
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [$box getDX] > 0 && [$box getDY] > 0} { incr shapes }
    }
  }
  if {$shapes == 0} { lappend failures "pin $name has no shape on a layer" }
  if {[$mterm getSigType] in {POWER GROUND}} { incr supplies }
  if {![dict exists $pins $name]} { lappend failures "pin $name is not a pin of the layout" }
}
foreach name [dict keys $pins] {
  if {![dict exists $lef_pins $name]} { lappend failures "layout pin $name is missing" }
}
if {$supplies < 2} { lappend failures "$supplies supply pins, expected VDD and VSS" }

# Obstructions
set m7_width 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
  set x0 [$box xMin]
  set x1 [$box xMax]
  set m7_width [expr {$m7_width + $x1 - $x0}]
  foreach band $bands {
    set b0 [to_lef [lindex $band 0]]
    set b1 [to_lef [lindex $band 1]]
    if {$x0 < $b1 && $x1 > $b0} {
      lappend failures "M7 obstruction [expr {$x0 / double($lef_units)}] to [expr {$x1 / double($lef_units)}] um covers the band [expr {$b0 / double($lef_units)}] to [expr {$b1 / double($lef_units)}] um"
    }
  }
}
set open_width 0
foreach band $bands {
  set open_width [expr {$open_width + [to_lef [lindex $band 1]] - [to_lef [lindex $band 0]]}]
}
if {$m7_width + $open_width != $width} {
  lappend failures "M7 obstructions and bands add up to [expr {($m7_width + $open_width) / double($lef_units)}] um, the die is [expr {$width / double($lef_units)}] um wide"
}

puts [format "lef check: %d pins (%d supply), %d bands of M7 open, %.1f of %.1f um of M7 blocked" \
  [dict size $lef_pins] $supplies [llength $bands] [expr {$m7_width / double($lef_units)}] [expr {$width / double($lef_units)}]]
if {[llength $failures]} {
  foreach failure $failures { puts "lef check: $failure" }
  error "lef check: [llength $failures] faults"
}
puts "lef check: pass"
