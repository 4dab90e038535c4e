# Source clocks, created on their ports in every mode

create_clock -name clk_w -period 714 [get_ports clk_w]
create_clock -name clk_n -period 1017 [get_ports clk_n]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 21 [get_clocks clk_w]
set_clock_uncertainty -setup 31 [get_clocks clk_n]
set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_w clk_n pclk scan_clk}]
