# Macro rows of dpd_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set min_row $::env(MACRO_MIN_ROW_UM)
set row_height 0.27

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance of a memory by master and name pattern
proc find_memory {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp -- $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro_place: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc cap_memory {chain} {
  return [find_memory fakeram_256x128 "g_cap\\\[$chain\\\]\[./\]u_cap_mem"]
}

proc indexed_memory {group index} {
  return [find_memory fakeram_256x128 "${group}\\\[$index\\\]\[./\]u_\[a-z\]+_mem"]
}

# Column plan, west to east
#
# Capture group g holds chains g, g+4, g+8 and g+12 and has one OR tree, so
# each group fills the four outer columns at one end of one row. The basis
# memories, which the MAC array reads every cycle, take the south centre.
# The Gram banks, which are also read over APB, take the north centre with
# the beam observation and the reference between them.
proc group_columns {group} {
  set columns {}
  foreach offset {0 4 8 12} {
    lappend columns [cap_memory [expr {$group + $offset}]]
  }
  return $columns
}

set south_centre {}
foreach order {0 1 2 3} {
  lappend south_centre [indexed_memory g_basis $order]
}
set north_centre [list \
  [indexed_memory g_gram 0] \
  [find_memory fakeram_256x128 {(^|[./])u_obs_mem[./]u_macro$}] \
  [find_memory fakeram_256x128 {(^|[./])u_ref_mem[./]u_macro$}] \
  [indexed_memory g_gram 1]]

set south_row [concat [group_columns 0] $south_centre [group_columns 1]]
set north_row [concat [group_columns 2] $north_centre [group_columns 3]]

# Column widths
#
# A row reads, west to east: weight memory, weight gap, three mirrored pairs,
# centre channel, three mirrored pairs, weight gap, weight memory. Backs of
# neighbouring pairs abut. The weight gap is just wide enough, with two
# sites to spare, for the rows beside the 42 um weight memory to keep 14 um,
# and it is a keep-out along the memory itself. Spare width goes equally
# into the seven channels.
#
# A pair channel holds the read registers of its two macros (256 flops),
# their input flops (2 x 138), about five hold buffers on each input and
# the first level of the OR tree. That is some 310 um2 of cells, about a
# quarter of 14 um of row over the 84 um height, and the rest is left for
# the 532 pin connections and the vertical buses.
set wide_width 16.72
set wide_height 84.0
set weight_width 8.36
set weight_height 42.0
set gain_width 14.63

set weight_gap [expr {(ceil(($min_row - $weight_width + $halo_x) / 0.054) + 2) * 0.054}]
set min_channel [expr {$min_row + 2 * $halo_x}]
set fixed_width [expr {2 * $weight_width + 2 * $weight_gap + 12 * $wide_width}]
set channel [expr {($core_x1 - $core_x0 - $fixed_width) / 7.0}]
set channel [expr {floor($channel / 0.054) * 0.054}]
if {$channel < $min_channel} {
  error [format "macro_place: core width %.3f um leaves %.3f um channels, %.3f um needed" \
    [expr {$core_x1 - $core_x0}] $channel $min_channel]
}
puts [format "macro_place: channel %.3f um, weight gap %.3f um" $channel $weight_gap]

# Column origins
#
# What the rounding of the channels leaves is split between the two weight
# gaps, so the centre channel stays on the centre line.
set slack [expr {$core_x1 - $core_x0 - $fixed_width - 7 * $channel}]
set column_x {}
set x [expr {$core_x0 + $weight_width + $weight_gap + floor($slack / 2 / 0.054) * 0.054}]
foreach pair {0 1 2 3 4 5} {
  if {$pair == 3} {
    set x [expr {$x + $channel}]
  }
  lappend column_x $x [expr {$x + $wide_width + $channel}]
  set x [expr {$x + 2 * $wide_width + $channel}]
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Wide memory rows
#
# Rows are flush with the core edges so that no short row forms outside
# them. The north row is lowered onto the row grid.
set south_y $core_y0
set north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $wide_height) / $row_height) * $row_height}]
foreach column {0 1 2 3 4 5 6 7 8 9 10 11} {
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  set x [lindex $column_x $column]
  place_memory [lindex $south_row $column] $x $south_y $orientation
  place_memory [lindex $north_row $column] $x $north_y $orientation
}

# Weight memories at the row ends
#
# Each stands on the outer half of its row with its pins facing inward, and
# the rows over the inner half open onto the middle band.
set weight_east_x [expr {$core_x1 - $weight_width}]
set weight_north_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $weight_height) / $row_height) * $row_height}]
place_memory [find_memory fakeram7_256x32 {g_weight\[0\][./]u_weight_mem}] $core_x0 $south_y MY
place_memory [find_memory fakeram7_256x32 {g_weight\[1\][./]u_weight_mem}] $weight_east_x $south_y R0
place_memory [find_memory fakeram7_256x32 {g_weight\[2\][./]u_weight_mem}] $core_x0 $weight_north_y MY
place_memory [find_memory fakeram7_256x32 {g_weight\[3\][./]u_weight_mem}] $weight_east_x $weight_north_y R0

# Gain tables along the actuator strip
#
# Table t of bank b is g_gain[4b+t]. Both banks of a table stand side by
# side, tables 0 to 3 from west to east, with equal gaps that leave the
# centre line free for the clock legs.
set gain_gap [expr {($core_x1 - $core_x0 - 8 * $gain_width) / 9.0}]
set gain_y [expr {$south_y + $wide_height + 2 * $halo_y}]
set gain_y [expr {ceil(($gain_y - $core_y0) / $row_height) * $row_height + $core_y0}]
set slot 0
foreach table {0 1 2 3} {
  foreach bank {0 1} {
    set index [expr {4 * $bank + $table}]
    set inst [find_memory fakeram7_64x28 "g_gain\\\[$index\\\]\[./\]u_gain_mem"]
    set x [expr {$core_x0 + $gain_gap + $slot * ($gain_width + $gain_gap)}]
    set x [expr {floor($x / 0.054) * 0.054}]
    place_memory $inst $x $gain_y R0
    incr slot
  }
}

# Keep-outs beside macros
#
# Where a gap between two macros, or between a macro and the core edge,
# would leave a row shorter than the tap minimum, the gap is blocked for
# placement and its rows are removed. Such rows would get no taps, and the
# placement check fails on the end caps that the tap step puts under a hard
# blockage.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set east [um [$box xMax]]
  set neighbour_x $core_x1
  set neighbour_halo 0.0
  set overlap [list $y0 $y1]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[um [$other_box yMax]] <= $y0 || [um [$other_box yMin]] >= $y1} {
      continue
    }
    set other_west [um [$other_box xMin]]
    if {$other_west >= $east && $other_west < $neighbour_x} {
      set neighbour_x $other_west
      set neighbour_halo $halo_x
      set overlap [list [expr {max($y0, [um [$other_box yMin]])}] [expr {min($y1, [um [$other_box yMax]])}]]
    }
  }
  set row [expr {$neighbour_x - $east - $halo_x - $neighbour_halo}]
  if {$neighbour_x > $east && $row < $min_row} {
    set y0 [expr {max($core_y0, [lindex $overlap 0] - $halo_y)}]
    set y1 [expr {min($core_y1, [lindex $overlap 1] + $halo_y)}]
    create_blockage -region [list $east $y0 $neighbour_x $y1]
    puts [format "macro_place: keep-out %.3f to %.3f um, %.3f to %.3f um" $east $neighbour_x $y0 $y1]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set west [um [$box xMin]]
  set row [expr {$west - $core_x0 - $halo_x}]
  if {$west > $core_x0 && $row < $min_row} {
    set blocked 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {[um [$other_box xMax]] <= $west && [um [$other_box yMax]] > [um [$box yMin]] \
          && [um [$other_box yMin]] < [um [$box yMax]]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      set y0 [expr {max($core_y0, [um [$box yMin]] - $halo_y)}]
      set y1 [expr {min($core_y1, [um [$box yMax]] + $halo_y)}]
      create_blockage -region [list $core_x0 $y0 $west $y1]
    }
  }
}

# Clock leg channel
#
# The south centre channel carries the hand-placed leg buffers of clk_w and
# clk_n from the ports to the mux at the die centre. A soft blockage keeps
# global placement out of it, so that room stays for them and their matched
# routing. A hard or partial one would fail the placement check on the tap
# cells in its rows.
set centre_x0 [expr {[lindex $column_x 5] + $wide_width}]
set centre_x1 [lindex $column_x 6]
create_blockage -region [list $centre_x0 $south_y $centre_x1 [expr {$south_y + $wide_height}]] -soft

# Rows beside macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row
