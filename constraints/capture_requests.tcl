# CAPTURE REQUESTS
# occ_env_fire and occ_pri_fire come from the test controller and pass a
# synchronizer on their own controller's clock. The calling file names the
# clock and delay they are launched with in request_clocks and request_delay.
# Each request is bounded by that delay plus the period of its synchronizer's
# clock and has no hold check.
set_input_delay $request_delay -clock [lindex $request_clocks 0] [get_ports occ_env_fire]
set_input_delay $request_delay -clock [lindex $request_clocks 1] [get_ports occ_pri_fire]
# Asynchronous request into the clk_env controller's synchronizer
set_max_delay [expr {$request_delay + 7.273}] -ignore_clock_latency -from [get_ports occ_env_fire]
# No hold check on an asynchronous request
set_false_path -hold -from [get_ports occ_env_fire]
# Asynchronous request into the clk_pri controller's synchronizer
set_max_delay [expr {$request_delay + 8.333}] -ignore_clock_latency -from [get_ports occ_pri_fire]
# No hold check on an asynchronous request
set_false_path -hold -from [get_ports occ_pri_fire]
