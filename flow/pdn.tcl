# Power grid of dpd_tile

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserved M7 bands
source [file join [file dirname [info script]] m7_bands.tcl]

# Core grid
#
# We budget 2.5% of 0.70 V (17.5 mV) of static drop per rail. The macros
# draw 24 x 1.5 + 12 x 0.5 = 42 mW, and we allow about 60 mW for the logic.
# The grid is sized for 4 uA/um2, twice the average, which covers the MAC
# array and the macros alike (a 256x128 draws 1.5 uA/um2). A strap that
# collects current from a width s and is fed every L drops J s r L^2 / 8,
# where r is its resistance per um.
#
#   level            r (ohm/um)   s (um)   L (um)       drop (mV)
#   M1 and M2 rails  27.9         0.27     10.8 (M5)    0.4
#   V2 to V4 stacks  about 50                           0.6
#   M5, 0.12 wide    3.9          10.8     10.8 (M6)    2.4
#   M6, 0.288 wide   1.3          10.8     18 (M7)      2.3
#   M7, 0.544 wide   0.74         16       21.6 (M8)    2.8
#
# That is about 8.5 mV (1.2%), and leaves room for the drop of the top,
# which adds to ours. M5 and M6 stay at 10.8 um because the channels between
# macro columns need most of their tracks for the read buses. The M8 straps
# are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# M7 straps between the bands
#
# Each free stretch of M7 gets a VDD and VSS pair against each band edge, or
# one pair at its middle when it is narrow. The middle of the wide stretches
# stays free for signals, and the one over the south centre channel for the
# clock legs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set strap_width 0.544
set strap_spacing 0.544
set clearance 0.3
set pair_width [expr {2 * $strap_width + $strap_spacing}]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set bands [lsort -real -index 0 $bands]

set edge $core_x0
set stretches {}
foreach band $bands {
  lappend stretches [list $edge [lindex $band 0]]
  set edge [lindex $band 1]
}
lappend stretches [list $edge $core_x1]

foreach stretch $stretches {
  set x0 [expr {[lindex $stretch 0] + $clearance}]
  set x1 [expr {[lindex $stretch 1] - $clearance}]
  if {$x1 - $x0 >= 3 * $pair_width} {
    set starts [list $x0 [expr {$x1 - $pair_width}]]
  } elseif {$x1 - $x0 >= $pair_width} {
    set starts [list [expr {($x0 + $x1 - $pair_width) / 2}]]
  } else {
    set starts {}
  }
  foreach start $starts {
    set centre [expr {$start + $strap_width / 2}]
    set offset [expr {round(($centre - $core_x0) / 0.004) * 0.004}]
    add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
      -pitch [expr {2 * $pair_width}] -offset $offset -number_of_straps 1
  }
}

# Core grid connections
#
# pdngen packs V6 cuts 34 nm apart where the DRC deck wants 45, so M6 to M7
# gets an explicit cut pitch of 78 nm, and M7 to M8 the same. M6 never
# connects to M8 directly, because the via stack would put M7 shapes into
# the bands.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# Macro grid
#
# Every memory has its VDD and VSS pins as M4 stripes across its width. M5
# straps at 2.7 um reach even the 8.36 um weight memories, and join the M6
# straps of the core grid above.
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $memories [$master getName]] < 0} {
    lappend memories [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
