# Reserved M7 bands for the subarray bus of the top

set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set fraction $::env(M7_RESERVED_FRACTION)

set tracks [[$block findTrackGrid $m7] getGridX]
set track_count [llength $tracks]
set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# Column centres
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[lsearch -exact $centres $centre] < 0} {
      lappend centres $centre
    }
  }
}
set centres [lsort -integer $centres]
if {[llength $centres] == 0} {
  error "m7_bands: no fakeram_256x128 columns placed"
}

# Bands
#
# The top routes its sample bus north to south across the tile on a third of
# the M7 tracks. It gets one band over each column of wide memories, where
# the tile needs M7 least, as a routing blockage over the full die height.
# Nothing of the tile may be drawn there, power included.
set band_tracks [expr {int(ceil($fraction * $track_count / [llength $centres]))}]

foreach centre $centres {
  set first 0
  while {$first < $track_count - 1 && [lindex $tracks [expr {$first + 1}]] < $centre} {
    incr first
  }
  set first [expr {$first - $band_tracks / 2 + 1}]
  set last [expr {$first + $band_tracks - 1}]
  set x0 [expr {[lindex $tracks $first] - $step / 2}]
  set x1 [expr {[lindex $tracks $last] + $step / 2}]
  odb::dbObstruction_create $block $m7 $x0 [$die yMin] $x1 [$die yMax]
}

puts [format "m7_bands: %d bands of %d tracks, %d of %d M7 tracks reserved" \
  [llength $centres] $band_tracks [expr {$band_tracks * [llength $centres]}] $track_count]
