# TIMING BY CLOCK
set timing_table_file $::env(REPORTS_DIR)/6_timing_by_clock.txt
source flow/timing_table.tcl
