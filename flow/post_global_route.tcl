# ANTENNAS
# Only reported here: the repair runs after detailed routing
# (flow/post_detail_route.tcl).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TIMING
estimate_parasitics -global_routing
set timing_table_file $::env(REPORTS_DIR)/5_1_timing_by_clock.txt
source flow/timing_table.tcl
