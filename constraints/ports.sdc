# Port budgets against the mean clock arrival at the port registers. The
# mode file sets core_clock, apb_clock and the sample budgets in ps.

source /opt/signoff/sdc.tcl

# West transmit samples
set core_outside [at_mean_arrival $core_clock]
set transmit_in [get_ports {tx_i[*] tx_q[*] tx_valid}]
set_input_delay {*}$core_outside -min 0 $transmit_in
set_input_delay {*}$core_outside -max $transmit_budget $transmit_in

# East predistorted samples
set transmit_out [get_ports {pd_i[*] pd_q[*] pd_valid}]
set_output_delay {*}$core_outside -min 0 $transmit_out
set_output_delay {*}$core_outside -max $transmit_budget $transmit_out

# South observation captures
set observation_in [get_ports {obs_i[*] obs_q[*] obs_chain[*] obs_valid obs_frame}]
set_input_delay {*}$core_outside -min 0 $observation_in
set_input_delay {*}$core_outside -max $observation_budget $observation_in

# North APB
set apb_outside [at_mean_arrival $apb_clock]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -min 0 $apb_in
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_output_delay {*}$apb_outside -min 0 $apb_out
set_output_delay {*}$apb_outside -max 5000 $apb_out

# North scan enable
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
set_input_delay {*}$scan_outside -max 5000 [get_ports scan_en]
