# Wideband mode: clk_w through the core clock mux, pclk for APB

set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Mode pins
# test_mode and scan_en are static in function, and the clk_n and scan_clk
# legs are held shut, so the core registers are timed by clk_w alone.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_core_clk_mux.u_leg_n.u_icg/GCLK]
set_case_analysis 0 [get_pins u_core_clk_mux.u_leg_s.u_icg/GCLK]
set_case_analysis 0 [get_pins u_apb_clk_mux.u_leg_s.u_icg/GCLK]

source $constraints/electrical.sdc
source $constraints/derates.sdc

set core_clock clk_w
set apb_clock pclk
set transmit_budget 286
set observation_budget 357
source $constraints/ports.sdc

set core_period 714
set apb_period 10000
source $constraints/resets.sdc
source $constraints/clock_mux.sdc
source $constraints/apb_crossing.sdc
source $constraints/scan_chains.sdc
