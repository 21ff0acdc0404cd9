source constraints/clocks.tcl

# MODE
# Shift: every register is clocked by tck through the clock muxes
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan enable high, so the scan muxes pass the chain
set_case_analysis 1 [get_ports scan_en]
# OpenSTA's check for registers with several clocks ignores the case analysis
# at the clock muxes, so their unselected functional inputs are cut as well.
set_disable_timing -from A0 -to X [get_cells {u_clk.u_occ_env.u_mux.u_cell u_clk.u_occ_pri.u_mux.u_cell u_clk.u_hclk_mux.u_cell}]

source constraints/ports.tcl

# TEST CONTROLLER
# The tester drives and strobes every port on tck in shift.
set test_clock [at_mean_arrival tck]
set test_inputs [get_ports {smp_valid smp_data[*] dsc_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*]
  hburst[*] hprot[*] hmastlock hwdata[*] hready rst_env_n rst_pri_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$test_clock -max 10.0 $test_inputs
set_input_delay {*}$test_clock -min 0.0 $test_inputs
set_output_delay {*}$test_clock -max 10.0 [all_outputs]
set_output_delay {*}$test_clock -min 0.0 [all_outputs]

# The capture requests still meet the controllers' own synchronizers, which
# run on the functional clocks.
set request_clocks {tck tck}
set request_delay 10.0
source constraints/capture_requests.tcl
