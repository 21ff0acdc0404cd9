source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PDW_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SETUP SLACK PER CLOCK

puts [format "%-8s %8s %9s %10s %8s" clock period wns_ns tns_ns failing]
foreach name {clk_env clk_pri hclk tck} {
  set period [get_property [get_clocks $name] period]
  set worst [find_timing_paths -path_group $name -corner slow -group_path_count 1]
  if {![llength $worst]} {
    puts [format "%-8s %8.3f %9s %10s %8s" $name $period - - -]
    continue
  }
  # Path objects do not survive the next search, so the slack is read first.
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group $name -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set tns 0.0
  foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
  puts [format "%-8s %8.3f %9.3f %10.3f %8d" $name $period $wns $tns [llength $failing]]
}
report_checks -corner slow -path_delay max -group_path_count 3 -format end
report_worst_slack -max
report_worst_slack -min
report_tns
