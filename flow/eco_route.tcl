source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PDW_ECO_NAME)_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The nets that the repair touched have no wires and are routed again; the
# others keep theirs. Antennas are repaired as after the first detailed route.
set ::all_args [list -output_drc $::env(REPORTS_DIR)/$::env(PDW_ECO_NAME)_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source flow/post_detail_route.tcl
# The repair took the fill out, and an antenna round puts it back; the gaps
# left are filled here. Taking the fill out again in this session and placing
# it anew placed none (DPL-0001: 0 filler instances), and the sign-off run
# found 7,039 NW.b gaps between cells (runs record, repair after routing).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/$::env(PDW_ECO_NAME)_antennas.log
orfs_write_db $::env(RESULTS_DIR)/$::env(PDW_ECO_NAME).odb
