# Scan shift: scan_clk through both clock muxes

set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Mode pins
# test_mode opens the scan_clk legs and scan_en selects the scan inputs.
# The functional legs are held shut, so every scan flop is timed by
# scan_clk while the mux's own registers keep their source clocks.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins u_core_clk_mux.u_leg_w.u_icg/GCLK]
set_case_analysis 0 [get_pins u_core_clk_mux.u_leg_n.u_icg/GCLK]
set_case_analysis 0 [get_pins u_apb_clk_mux.u_leg_p.u_icg/GCLK]

source $constraints/electrical.sdc
source $constraints/derates.sdc

set core_clock scan_clk
set apb_clock scan_clk
set transmit_budget 5000
set observation_budget 5000
source $constraints/ports.sdc

# Scan chains
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max 5000 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 5000 [get_ports {scan_out[*]}]

set core_period 10000
set apb_period 10000
source $constraints/resets.sdc
source $constraints/clock_mux.sdc
