# Liberty files of the three sign-off corners, for the hand-off views

# The groups and dates follow flow/libraries.tcl, which lists the slow and
# fast corners only. The memories have one typical view for every corner.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach process {SS TT FF} {
  set ::handoff_libraries($process) {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend ::handoff_libraries($process) [glob $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
    lappend ::handoff_libraries($process) $library_dir/$macro.lib
  }
}

proc read_handoff_libraries {corner} {
  if {![info exists ::handoff_libraries($corner)]} {
    error "no libraries for corner $corner (SS, TT or FF)"
  }
  foreach library $::handoff_libraries($corner) {
    read_liberty $library
  }
}
