# Liberty timing model of the tile in one mode at one corner
#
# Each model comes from a session of its own with one corner's libraries,
# because with several corners loaded the fast view takes the slow
# clock-to-output. The constraints are read without their set_driving_cell
# lines, or the clock port's driver would be counted into every arc and the
# top would count it again.

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

source [file dirname [info script]]/handoff_libraries.tcl
read_handoff_libraries $corner
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Constraints without drivers
set handle [open $::env(HANDOFF_SDC)]
set lines [split [read $handle] \n]
close $handle
set undriven $::env(HANDOFF_WORK)/${mode}_${corner}_undriven.sdc
set handle [open $undriven w]
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $handle $line
}
close $handle
if {$dropped == 0} {
  error "no set_driving_cell line in $::env(HANDOFF_SDC) to leave out"
}
read_sdc $undriven
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Model
set library dpd_tile_${mode}_${corner}
set raw $::env(HANDOFF_WORK)/$library.lib
write_timing_model -library_name $library -cell_name dpd_tile $raw

# Output arcs from a second writing
# Where inputs of one gate carry one signal, the router times them as
# switching together. The tile's own timing and the model's input checks
# place each at its own arrival, but the model's clock-to-output arcs took
# the read data's three inputs to one AO221 as arriving together, 120 ps
# early for the latest of them, which put 12.6 ps on the fall arc of
# apb_prdata[0] in the shift mode at SS. The hook sets the router to time
# such inputs one by one, and every output pin takes its arcs from that
# second writing, while the input checks keep those of the first, which see
# the joint switching that the tile sees.
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Every pin group as name, first and last character
proc pin_groups {text} {
  set groups {}
  set index 0
  set length [string length $text]
  while {[regexp -indices -start $index {pin\("([^"]+)"\) \{} $text match name]} {
    set depth 0
    for {set at [expr {[lindex $match 1]}]} {$at < $length} {incr at} {
      set character [string index $text $at]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    if {$depth != 0} {
      error "handoff model: pin group [string range $text {*}$name] has no end"
    }
    lappend groups [string range $text {*}$name] [lindex $match 0] $at
    set index [expr {$at + 1}]
  }
  return $groups
}

set text [read_text $raw]
if {[info exists ::env(HANDOFF_OUTPUT_HOOK)] && $::env(HANDOFF_OUTPUT_HOOK) ne ""} {
  source $::env(HANDOFF_OUTPUT_HOOK)
  set second $::env(HANDOFF_WORK)/${library}_outputs.lib
  write_timing_model -library_name $library -cell_name dpd_tile $second
  set outputs [regsub -all {template_([0-9]+)} [read_text $second] {output_template_\1}]

  set output_groups [dict create]
  foreach {name first last} [pin_groups $outputs] {
    dict set output_groups $name [string range $outputs $first $last]
  }
  set merged ""
  set from 0
  set used {}
  set replaced 0
  foreach {name first last} [pin_groups $text] {
    set group [string range $text $first $last]
    if {![regexp {\n\s*direction : output;} $group]} {
      continue
    }
    if {![dict exists $output_groups $name]} {
      error "handoff model: output $name is missing from the second writing"
    }
    set group [dict get $output_groups $name]
    lappend used {*}[regexp -all -inline {output_template_[0-9]+} $group]
    append merged [string range $text $from [expr {$first - 1}]] $group
    set from [expr {$last + 1}]
    incr replaced
  }
  append merged [string range $text $from end]
  if {$replaced == 0} {
    error "handoff model: no output pin in $raw"
  }

  # Templates of the moved arcs go after the first writing's own.
  set templates ""
  foreach template [lsort -unique $used] {
    if {![regexp "\n(\\s*lu_table_template\\($template\\) \\{\[^\}\]*\\})" $outputs -> definition]} {
      error "handoff model: no definition of $template"
    }
    append templates "\n$definition"
  }
  set last_template [lindex [regexp -all -indices -inline {lu_table_template\([^)]*\) \{[^\}]*\}} $merged] end]
  if {$last_template eq ""} {
    error "handoff model: no table template in $raw"
  }
  set at [lindex $last_template 1]
  set text "[string range $merged 0 $at]$templates[string range $merged [expr {$at + 1}] end]"
  puts "handoff model: $replaced output pins take their arcs from the second writing"
}

# The writer's comments give way to a header of our own, because its stamp
# names the tool.
set handle [open $::env(LIBERTY_FILE) w]
puts $handle "/* Timing model of dpd_tile in $mode mode at $corner, generated by flow/handoff_model.tcl"
puts $handle "   (make handoff) from the final layout, its parasitics and views/dpd_tile_${mode}_${corner}.sdc"
puts $handle "   without the set_driving_cell lines. Do not edit."
puts $handle "   Its setup and hold checks include the tile's derates and its delay arcs do not (the arcs"
puts $handle "   with an sdf_cond hold the early delays), so time it under the SDC's set_timing_derate"
puts $handle "   lines, as any other cell. */"
foreach line [split [string trimright $text \n] \n] {
  if {[regexp {^\s*/\*.*\*/\s*$} $line]} continue
  puts $handle $line
}
close $handle
