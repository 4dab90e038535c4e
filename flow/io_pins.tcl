# Pin sides of dpd_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Clock and reset pins at the middle of the south edge
#
# clk_w and clk_n sit symmetrically about the centre line, so that their
# legs up the south centre channel can be matched. The pins are fixed, and
# later pin placement leaves them alone.
set m5_pitch 0.048
set m5_offset 0.012
set clock_pins {{pclk -6} {clk_w -2} {clk_n 2} {scan_clk 6} {rst_n 10}}
foreach entry $clock_pins {
  lassign $entry name slot
  set x [expr {$centre_x + $slot * $m5_pitch * 5}]
  set x [expr {round(($x - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
  place_pin -pin_name $name -layer M5 -location [list $x $die_y0] \
    -pin_size {0.024 0.192} -force_to_die_boundary
}

# Transmit west and predistorted samples east
#
# Pin constraints are not kept in the database, so this file is sourced
# again just before the flow places the pins. The pins take the middle 16% of the height, which stays inside the middle
# band between the macro rows for every outline from 10,100 to 20,000 um2 of
# cells.
set band_y0 [expr {$die_y0 + 0.42 * $height}]
set band_y1 [expr {$die_y0 + 0.58 * $height}]
set_io_pin_constraint -pin_names [port_names {tx_*}] -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [port_names {pd_*}] -region right:$band_y0-$band_y1

# Observation south, either side of the clock pins
set south_x0 [expr {$centre_x - $width / 6}]
set south_x1 [expr {$centre_x + $width / 6}]
set_io_pin_constraint -pin_names [port_names {obs_*}] -region bottom:$south_x0-$south_x1

# APB, scan and test mode north
set north_x0 [expr {$centre_x - $width / 4}]
set north_x1 [expr {$centre_x + $width / 4}]
set north [port_names {apb_* presetn scan_en scan_in* scan_out* test_mode}]
set_io_pin_constraint -pin_names $north -region top:$north_x0-$north_x1
