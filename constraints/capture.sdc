source constraints/clocks.tcl

# MODE
# Capture: clk_env and clk_pri pass their controllers at speed, tck clocks the hclk registers
set_case_analysis 1 [get_ports test_mode]
# Capture holds scan enable low, so the scan muxes pass data
set_case_analysis 0 [get_ports scan_en]
# OpenSTA's check for registers with several clocks ignores the case analysis
# at the clock muxes, so the tck inputs of the controllers and the hclk input
# of the hclk mux are cut as well.
set_disable_timing -from A1 -to X [get_cells {u_clk.u_occ_env.u_mux.u_cell u_clk.u_occ_pri.u_mux.u_cell}]
# The hclk mux passes tck in capture, as above
set_disable_timing -from A0 -to X [get_cells u_clk.u_hclk_mux.u_cell]

source constraints/ports.tcl

# INTERFACES
set ahb_clock tck
set ahb_period 40.0
set ahb_launch 10.0
source constraints/interfaces.tcl
source constraints/crossings.tcl
source constraints/resets.tcl
set request_clocks {clk_env clk_pri}
set request_delay 0.0
source constraints/capture_requests.tcl
source constraints/scan.tcl
