# Before the clock tree

source [file dirname [info script]]/scan_enable.tcl
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/clock_legs.tcl
