# The four-lane hysteresis chain, with first-rise and last-fall select into the
# arrival registers, must resolve within 3 ns at the slow corner. The stage
# starts at the compare registers and the chain state, and ends at the state,
# edge and lane registers of the pulse state machine.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PDW_CHAIN_DB)
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[info exists ::env(PDW_CHAIN_PATCH)]} {
  source $::env(PDW_CHAIN_PATCH)
}

set envelope u_frontend.u_envelope
set starts [get_cells "$envelope.above_high* $envelope.above_low* $envelope.active* $envelope.hold*"]
set ends [get_cells "$envelope.active* $envelope.hold* $envelope.lead\$* $envelope.lead_lane* $envelope.trail_lane\[*"]
if {![llength $starts] || ![llength $ends]} {
  puts "CHAIN FAIL: chain registers not found"
  exit 1
}

set paths [find_timing_paths -corner slow -from $starts -to $ends -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  puts "CHAIN FAIL: no timed path through the chain"
  exit 1
}
set path [lindex $paths 0]
set endpoint [get_property $path endpoint]
set slack [get_property $path slack]
set period [get_property [get_clocks clk_env] period]

# The stage time is the arrival plus the setup time, the clock period less what
# the path leaves over before uncertainty
set uncertainty 0.2182
set stage [expr {$period - $uncertainty - $slack}]
report_checks -corner slow -from $starts -to $ends -fields {fanout}
puts [format "chain stage %.3f ns (limit 3.000), endpoint %s" $stage [get_full_name $endpoint]]
if {$stage > 3.0} {
  puts "CHAIN FAIL"
  exit 1
}
puts "CHAIN PASS"
