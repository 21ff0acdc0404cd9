# ANTENNAS
# Diodes go in against a 30% margin on the ratio, so that the detours of the
# detailed router do not break the rule again.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TIMING
estimate_parasitics -global_routing
set timing_table_file $::env(REPORTS_DIR)/5_1_timing_by_clock.txt
source flow/timing_table.tcl
