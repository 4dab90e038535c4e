# Input port buffers

# The top times the tile from its timing model, where an input pin is one
# lumped capacitance. Where the first cell of an input sits far inside the
# die, the resistance of the wire to it is lost there, and the model missed
# the tile's own port slacks by up to 13 ps. Each such input gets a buffer
# at its pin, kept as built. The clocks have their own legs and trees, and
# scan_en its own tree, held constant in every mode.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {20 * $dbu}]
set port_cell BUFx4f_ASAP7_75t_R
set skipped_ports {clk_w clk_n pclk scan_clk scan_en}

set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $skipped_ports $name] >= 0} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= $far_limit} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_cell \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name port_in_buffer -net_name port_in]
  lappend buffered [get_full_name $buffer]
}
detailed_placement
if {[llength $buffered] > 0} {
  set_dont_touch [get_cells $buffered]
}
puts "port_buffers: [llength $buffered] input ports buffered at their pins"
