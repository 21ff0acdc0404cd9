source constraints/clocks.tcl

# Implementation constraints. test_mode and scan_en are left free, unlike in the
# three sign-off modes, so that the shift paths into the scan inputs of every
# register are timed and get hold repair together with the functional paths.

source constraints/ports.tcl

# INTERFACES
set ahb_clock hclk
set ahb_period 16.667
set ahb_launch 0.0
source constraints/interfaces.tcl
source constraints/crossings.tcl
source constraints/resets.tcl
set request_clocks {clk_env clk_pri}
set request_delay 0.0
source constraints/capture_requests.tcl
source constraints/scan.tcl

# TEST CONTROLS
set_input_delay {*}$scan_clock -max 10.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {test_mode scan_en}]

# TEST CLOCK
# tck and the functional clocks reach the same registers through the clock
# muxes, which pass one or the other. Capture, where both run on different
# registers, is timed in its own mode.
set_clock_groups -logically_exclusive -group [get_clocks tck] -group [get_clocks {clk_env clk_pri hclk}]
