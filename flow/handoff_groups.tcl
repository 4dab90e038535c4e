# Port groups of the hand-off timing comparison, and their slacks
#
# The tile session and the context top both source this file, so that the
# same ports are reported on each side. Only ports with a budget are listed:
# the resets and, outside shift mode, the scan ports carry a set_max_delay
# bound, which the timing model does not keep.

proc handoff_port_groups {mode} {
  set groups {
    transmit_in {tx_i[*] tx_q[*] tx_valid}
    transmit_out {pd_i[*] pd_q[*] pd_valid}
    observation_in {obs_i[*] obs_q[*] obs_chain[*] obs_valid obs_frame}
    apb_in {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
    apb_out {apb_prdata[*] apb_pready apb_pslverr}
    scan_enable {scan_en}
  }
  if {$mode eq "shift"} {
    lappend groups scan_in {scan_in[*]} scan_out {scan_out[*]}
  }
  return $groups
}

# One line a port: group, port, setup slack and hold slack in ps, or "none"
# where no constrained path passes the port.
proc handoff_port_report {mode corner side file} {
  set out [open $file w]
  puts $out "# $side $mode $corner"
  foreach {group patterns} [handoff_port_groups $mode] {
    foreach port [lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]] {
      set slacks {}
      foreach property {slack_max slack_min} {
        set slack [get_property [get_ports $port] $property]
        lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.2f $slack] : "none"}]
      }
      puts $out "port $group $port [join $slacks]"
    }
  }
  puts $out "end"
  close $out
}
