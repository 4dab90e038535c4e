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
# We budget 2.5% of 0.70 V (17.5 mV) of static drop per rail and aim for 2%,
# so that the top keeps some of the budget. On the sign-off workload the
# tile draws 215.6 mW. The memories take 182.5 mW of it (5.4 mW for each
# 256x128 and 4.4 mW for each smaller one) and the logic 33 mW, which
# averages 1.1 uA/um2 and peaks at 5 uA/um2 over a 10.8 um square. A strap
# that collects current from a width s and is fed every L drops
# J s r L^2 / 8, where r is its resistance per um. For the logic peak:
#
#   level            r (ohm/um)   s (um)   L (um)       drop (mV)
#   M1 and M2 rails  27.9         0.54     5.4 (M5)     0.3
#   V2 to V4 stacks  about 20                           0.3
#   M5, 0.12 wide    3.9          5.4      10.8 (M6)    1.5
#   M6, 0.544 wide   0.70         10.8     12 (M7)      0.7
#   M7, 0.544 wide   0.74                  1.3 (M8)     0.6
#
# M5 runs at 5.4 um because at 10.8 um the rails of the rows at the channel
# ends stopped short of the nearest strap. M6 has the widest width of its
# table. The M8 pairs sit 1.3 um from the M6 pairs, so that the current
# of an M6 strap (about 0.6 mA, the M7 line above) rises to M8 over a short
# run of M7. M8 carries no signals, so its pitch costs no tracks.
#
# The gain memories are the worst points. Each draws 6.3 mA in 88 um2 and
# lies under a band, so its current leaves over one M6 pair and runs 5 to
# 8 um along it to the nearest M7 pair. The sign-off figures:
#
#   grid                                      VDD (mV)   VSS (mV)
#   M5 10.8, M6 0.288, M8 21.6 um, 26 pairs   28.7       24.3
#   M5 5.4, M6 0.544, M8 10.8 um, 34 pairs    11.0       11.4
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.4

# M7 straps between the bands
#
# Each free stretch of M7 gets a VDD and VSS pair against each band edge, or
# one pair at its middle when it is narrow. A wide stretch gets a third pair
# at its middle, except the one over the south centre channel, which stays
# free for the clock legs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_centre [expr {($core_x0 + $core_x1) / 2}]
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
  if {$x1 - $x0 >= 6 * $pair_width && ($x1 < $core_centre || $x0 > $core_centre)} {
    set starts [list $x0 [expr {($x0 + $x1 - $pair_width) / 2}] [expr {$x1 - $pair_width}]]
  } elseif {$x1 - $x0 >= 3 * $pair_width} {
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
# straps of the core grid above. The smaller memories draw almost as much
# as a 256x128 in a quarter of its area or less, so their straps are at
# 1.35 um, which halves the M4 runs inside them.
set wide_memories {}
set small_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "fakeram_256x128"} {
    lappend wide_memories [$master getName]
  } else {
    lappend small_memories [$master getName]
  }
}
set wide_memories [lsort -unique $wide_memories]
set small_memories [lsort -unique $small_memories]

define_pdn_grid -name wide_memories -voltage_domains CORE -macro -cells $wide_memories \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid wide_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid wide_memories -layers {M4 M5}
add_pdn_connect -grid wide_memories -layers {M5 M6}

define_pdn_grid -name small_memories -voltage_domains CORE -macro -cells $small_memories \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid small_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid small_memories -layers {M4 M5}
add_pdn_connect -grid small_memories -layers {M5 M6}
