# After the fill cells

# Empty sites
# Each row must be filled from end to end, because the kit's deck checks
# wells and implants along the whole row. Cell widths are summed by row
# height position and compared with the rows' own length there.
set block [ord::get_db_block]
set row_length [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [$box dx]
}
set cell_length [dict create]
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  }
  set box [$inst getBBox]
  dict incr cell_length [$box yMin] [$box dx]
}
set empty 0
dict for {y length} $row_length {
  set used [expr {[dict exists $cell_length $y] ? [dict get $cell_length $y] : 0}]
  incr empty [expr {$length - $used}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
puts "fill check: [expr {$empty / $site_width}] empty sites, $taps tap cells"
if {$empty != 0} {
  error "fill check: rows are not filled ([expr {$empty / $site_width}] sites)"
}
if {$taps == 0} {
  error "fill check: no tap cells left"
}
