# SCAN PORTS
set scan_clock [at_mean_arrival tck]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
