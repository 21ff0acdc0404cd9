rtl/pdw_synchronizer.sv
rtl/pdw_clock_gate.sv
rtl/pdw_controller_gate.sv
rtl/pdw_clock_mux.sv
rtl/pdw_sram_1p.sv
rtl/pdw_sram_2p.sv
rtl/pdw_reset_synchronizer.sv
rtl/pdw_clock_controller.sv
rtl/pdw_clock_reset.sv
rtl/pdw_queue.sv
rtl/pdw_watermark_sync.sv
rtl/pdw_bus_target.sv
rtl/pdw_ahb_slave.sv
rtl/pdw_acquisition.sv
rtl/pdw_divider.sv
rtl/pdw_edge_interpolator.sv
rtl/pdw_envelope.sv
rtl/pdw_frequency_unit.sv
rtl/pdw_frontend.sv
rtl/pdw_frontend_registers.sv
rtl/pdw_history.sv
rtl/pdw_lane_sum4.sv
rtl/pdw_matcher.sv
rtl/pdw_matcher_registers.sv
rtl/pdw_pulse_fifo.sv
rtl/pdw_stagger_port.sv
rtl/pdw_stream_fifo.sv
rtl/pdw_stream_output.sv
rtl/pdw_track.sv
rtl/pdw_track_select.sv
rtl/pdw_trigger.sv
rtl/pdw_window_sum.sv
rtl/pdw.sv
