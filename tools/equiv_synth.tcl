# Flow synthesis again, with the inner stages kept for eqcheck

# The stages only guide the proof and leave the netlist as it is, so this
# run wraps synthesize and leaves tools/synth.tcl untouched. The make
# target compares both netlists byte for byte.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::stages_dir {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
