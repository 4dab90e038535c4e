# Swap plain flip-flops for scan flip-flops

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL"} {
  error "scan swap: no net on port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]

# The clock muxes' own flops and every synchronizer stage run on their source
# clocks in all modes, so they stay plain flops. Synchronizers are found by the
# register names of sync_2ff and reset_sync (meta_q, sync_q), with either
# hierarchy separator.
set clock_mux_pattern {^(u_core_clk_mux|u_apb_clk_mux)[./]}
set synchronizer_pattern {(^|[./])(meta_q|sync_q)($|[./$\[])}

set swapped 0
set already_scan 0
set excluded_mux 0
set excluded_sync 0
set unswappable {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  set name [$inst getName]

  if {[regexp $clock_mux_pattern $name]} {
    incr excluded_mux
    continue
  }
  if {[regexp $synchronizer_pattern $name]} {
    incr excluded_sync
    continue
  }

  if {[regexp {^SDFHx[0-9]+_ASAP7_75t_} $master_name]} {
    set se_pin [$inst findITerm SE]
    if {[$se_pin getNet] == "NULL"} {
      $se_pin connect $scan_enable_net
    } elseif {[$se_pin getNet] != $scan_enable_net} {
      error "scan swap: $name has SE on [[$se_pin getNet] getName]"
    }
    incr already_scan
    continue
  }

  # DFFHQNxN and SDFHxN share drive strength, Vt suffix and the QN sense
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend unswappable "$name ($master_name)"
    continue
  }
  set scan_master_name SDFHx${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master == "NULL"} {
    error "scan swap: no LEF for $scan_master_name"
  }

  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]

  # swapMaster needs equal pin lists, so the flop is rebuilt under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module != "NULL" && $module != [$block getTopModule]} {
    $module addInst $scan_inst
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status

  foreach {pin net} [list D $d_net CLK $clk_net QN $qn_net SE $scan_enable_net] {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

if {[llength $unswappable] > 0} {
  foreach entry [lrange $unswappable 0 19] {
    puts "scan swap: no scan twin for $entry"
  }
  error "scan swap: [llength $unswappable] flops have no scan twin"
}
if {$swapped + $already_scan == 0} {
  error "scan swap: no flop to swap"
}

# SI pins stay open until the stitch after global placement
puts "scan swap: swapped $swapped, already scan $already_scan"
puts "scan swap: left plain $excluded_mux clock mux flops, $excluded_sync synchronizer flops"
puts "scan swap: scan_en drives [llength [$scan_enable_net getITerms]] pins"
