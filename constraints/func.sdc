source constraints/clocks.tcl

# MODE
# Functional mode: the clock muxes pass the functional clocks and the scan muxes pass data
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan enable low
set_case_analysis 0 [get_ports scan_en]
# OpenSTA's check for registers with several clocks ignores the case analysis
# at the clock muxes, so their unselected tck inputs are cut as well.
set_disable_timing -from A1 -to X [get_cells {u_clk.u_occ_env.u_mux.u_cell u_clk.u_occ_pri.u_mux.u_cell u_clk.u_hclk_mux.u_cell}]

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

# SCAN PORTS
# In functional mode scan_in is idle and scan_out follows the last register of
# its chain, so neither has a budget. Each is bounded by the shortest
# functional period instead and has no hold check.
set_input_delay 0.0 -clock clk_env [get_ports {scan_in[*]}]
set_output_delay 0.0 -clock clk_env [get_ports {scan_out[*]}]
# Idle scan input, bounded by the clk_env period
set_max_delay 7.273 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# No hold check on an idle scan input
set_false_path -hold -from [get_ports {scan_in[*]}]
# Scan output not strobed in functional mode, bounded by the clk_env period
set_max_delay 7.273 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# No hold check on a scan output that is not strobed
set_false_path -hold -to [get_ports {scan_out[*]}]
