# DOMAIN RESETS
# rst_env_n and rst_pri_n are asserted asynchronously and released through
# two-flop synchronizers, or reach the registers through the bypass mux in
# test_mode while the tester holds them inactive. Each is referred to its own
# domain clock so that its paths are traced, and is bounded by that clock's
# period with no hold check.
set_input_delay 0.0 -clock clk_env [get_ports rst_env_n]
set_input_delay 0.0 -clock clk_pri [get_ports rst_pri_n]
# Asynchronous reset, bounded by the clk_env period
set_max_delay 7.273 -ignore_clock_latency -from [get_ports rst_env_n]
# Asynchronous reset, released through a synchronizer
set_false_path -hold -from [get_ports rst_env_n]
# Asynchronous reset, bounded by the clk_pri period
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_pri_n]
# Asynchronous reset, released through a synchronizer
set_false_path -hold -from [get_ports rst_pri_n]
