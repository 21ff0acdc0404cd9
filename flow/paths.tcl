source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach c {clk_env clk_pri} {
  puts "##### $c endpoints"
  report_checks -corner slow -path_delay max -to [get_clocks $c] -group_path_count 40 -endpoint_path_count 1 -format end
}
foreach c {clk_env clk_pri} {
  puts "##### $c worst path"
  report_checks -corner slow -path_delay max -to [get_clocks $c] -fields {fanout}
}
