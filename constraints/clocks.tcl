# CLOCKS
create_clock -name clk_env -period 7.273 [get_ports clk_env]
create_clock -name clk_pri -period 8.333 [get_ports clk_pri]
create_clock -name hclk -period 16.667 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]

# UNCERTAINTY
set_clock_uncertainty -setup 0.2182 [get_clocks clk_env]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pri]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
