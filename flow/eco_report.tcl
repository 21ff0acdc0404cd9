# TIMING OF A REPAIRED ROUTE
# The database of a repair round with its own extraction (flow/eco_extract.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PDW_ECO_NAME).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set base [file rootname $::env(PDW_ECO_SPEF)]
read_spef -corner slow ${base}_slow.spef
read_spef -corner fast ${base}_fast.spef
source /opt/signoff/sdc.tcl
set strobe [at_mean_arrival tck]
set_output_delay {*}$strobe -min 0.0 -add_delay \
  [get_ports -quiet {hreadyout hresp hrdata[*] dsc_valid dsc_data[*] dsc_track[*] trg_missing trg_anomaly trg_time[*]}]
set ::timing_table_file $::env(REPORTS_DIR)/5_4_timing_$::env(PDW_ECO_NAME)_after.txt
source flow/timing_table.tcl
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/$::env(PDW_ECO_NAME)_electrical.rpt
set stream [open $::env(REPORTS_DIR)/$::env(PDW_ECO_NAME)_electrical.rpt]
set violations [regexp -all {\(VIOLATED\)} [read $stream]]
close $stream
utl::info FLW 986 "$violations slew and load violations after the repair."
# The count above leaves out a pin over its limit by less than the timer's
# tolerance; the worst slack of each check, as a fraction of its limit, shows it.
utl::info FLW 984 "Worst load limit slack [format %.5f [sta::max_capacitance_check_slack_limit]], worst slew limit slack [format %.5f [sta::max_slew_check_slack_limit]], as fractions of the limit."
