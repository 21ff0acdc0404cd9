# LIBRARIES OF ONE CORNER
# Named apart from flow/rc.tcl's loop variable, which that file overwrites.
set pulse_corner $::env(PDW_PULSE_CORNER)
define_corners $pulse_corner
foreach liberty $::env(PDW_PULSE_LIBERTY) {
  read_liberty -corner $pulse_corner $liberty
}
read_db $::env(PDW_PULSE_DB)

if {[info exists ::env(PDW_PULSE_PATCH)] && $::env(PDW_PULSE_PATCH) ne ""} {
  source $::env(PDW_PULSE_PATCH)
}

# PORT DRIVE AND LOAD
# As in the mode constraints, but with no clock, case analysis or derate, so
# that every arc of every mode gets the delay of its own slew and load.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PARASITICS
if {$::env(PDW_PULSE_SPEF) ne ""} {
  read_spef -corner $pulse_corner $::env(PDW_PULSE_SPEF)
  report_parasitic_annotation
} else {
  source flow/rc.tcl
  estimate_parasitics -placement
}

# NETLIST AND DELAYS FROM ONE SESSION
write_verilog $::env(PDW_PULSE_NETLIST)
write_sdf -scene $pulse_corner -divider . -no_timestamp $::env(PDW_PULSE_SDF)
utl::info FLW 1450 "Netlist and $pulse_corner delays written from $::env(PDW_PULSE_DB)."

# CLOCK LATENCY IN STA, FOR COMPARISON WITH THE SIMULATION
# After the SDF, since ideal clocks would change the slews it was written with.
create_clock -name clk_env -period 7.273 [get_ports clk_env]
create_clock -name clk_pri -period 8.333 [get_ports clk_pri]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
report_clock_latency -clock {clk_env clk_pri} -digits 3
