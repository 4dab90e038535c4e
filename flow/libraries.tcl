# Liberty files of the slow and fast corners

# The dates are those of the platform's own lists. The kit holds a second,
# later RVT SIMPLE view at FF that the flow does not read.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {library_corner process} {slow SS fast FF} {
  set ::corner_libraries($library_corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend ::corner_libraries($library_corner) [glob $library_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
    lappend ::corner_libraries($library_corner) $library_dir/$macro.lib
  }
}
