# Both clock hooks must stop on a design without the core clock mux

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_*.lib*]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*]
read_def [file join [file dirname [info script]] clock_no_mux.def]

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set passed 1
foreach hook {clock_legs.tcl clock_sinks.tcl} {
  if {[catch {source [file join $project flow $hook]} message]} {
    puts "clock_hooks_no_mux: $hook stopped: $message"
  } else {
    puts "clock_hooks_no_mux: $hook went through"
    set passed 0
  }
}
if {!$passed} {
  exit 1
}
