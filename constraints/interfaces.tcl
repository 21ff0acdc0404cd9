# SAMPLES
set sample_clock [at_mean_arrival clk_env]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$sample_clock -max 2.9 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# DESCRIPTOR STREAM
set stream_clock [at_mean_arrival clk_pri]
set stream_outputs [get_ports {dsc_valid dsc_data[*] dsc_track[*]}]
set_input_delay {*}$stream_clock -max 3.8 [get_ports dsc_ready]
set_input_delay {*}$stream_clock -min 0.0 [get_ports dsc_ready]
set_output_delay {*}$stream_clock -max 3.8 $stream_outputs
set_output_delay {*}$stream_clock -min 0.0 $stream_outputs

# TRIGGERS
set trigger_outputs [get_ports {trg_missing trg_anomaly trg_time[*]}]
set_output_delay {*}$stream_clock -max 4.2 $trigger_outputs
set_output_delay {*}$stream_clock -min 0.0 $trigger_outputs

# AHB-LITE
# The slave registers run on hclk, or on tck in capture, which the calling file names in ahb_clock.
set bus_clock [at_mean_arrival $ahb_clock]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_clock -max 8.3 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 8.3 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs
