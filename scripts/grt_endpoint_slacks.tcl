# Setup slack of every clk_env and clk_pri endpoint at the slow corner, for
# scripts/grt_endpoint_compare.py. Either the global route (5_1_grt.odb) with
# the flow's parasitics and the files named in PDW_EXTRA_RC sourced over them,
# then estimated; or, with PDW_SLACK_SPEF set, the database PDW_SLACK_DB read
# with that extraction (its _slow and _fast copies, flow/eco_extract.tcl).
# Writes PDW_SLACK_OUT (clock, endpoint, slack) and the stage's timing table
# beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PDW_SLACK_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PDW_SLACK_SPEF)] && $::env(PDW_SLACK_SPEF) ne ""} {
  set base [file rootname $::env(PDW_SLACK_SPEF)]
  foreach corner {slow fast} {
    if {![file exists ${base}_$corner.spef]} {
      utl::error FLW 1493 "No parasitics at ${base}_$corner.spef."
    }
    read_spef -corner $corner ${base}_$corner.spef
  }
} else {
  foreach file [split [expr {[info exists ::env(PDW_EXTRA_RC)] ? $::env(PDW_EXTRA_RC) : ""}] ,] {
    if {$file eq ""} continue
    if {![file exists $file]} {
      utl::error FLW 1494 "No parasitics file $file."
    }
    source $file
  }
  estimate_parasitics -global_routing
}
set ::timing_table_file $::env(PDW_SLACK_OUT).table
source flow/timing_table.tcl
set handle [open $::env(PDW_SLACK_OUT) w]
foreach clock {clk_env clk_pri} {
  set paths [find_timing_paths -path_group $clock -corner slow -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    utl::error FLW 1495 "No setup paths of $clock."
  }
  foreach path $paths {
    puts $handle "$clock [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
}
close $handle
