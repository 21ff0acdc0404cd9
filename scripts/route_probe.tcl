# A quick global route of the placed design, three congestion rounds only,
# to judge a floorplan before the clock tree is built.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source flow/global_route.tcl
global_route -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/route_probe_congestion.rpt
