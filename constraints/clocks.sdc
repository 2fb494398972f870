# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]
