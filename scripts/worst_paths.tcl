source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One mode and one corner a session, on the extraction that matches sign-off's,
# or on the global route with the flow's calibrated values (PDW_REPORT_STAGE=5_1_grt)
set corner $::env(CORNERS)
set mode $::env(PDW_PATH_MODE)
set stage [expr {[info exists ::env(PDW_REPORT_STAGE)] ? $::env(PDW_REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
# Port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final_rcx_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 1004 "No parasitics at $spef."
  }
  read_spef $spef
} elseif {$stage eq "5_1_grt"} {
  # The calibrated values' file loops over the corners in a variable of the
  # same name, so the corner is read again after it.
  source $::env(LAYER_PARASITICS_FILE)
  set corner $::env(CORNERS)
  estimate_parasitics -global_routing
} else {
  utl::error FLW 1006 "No parasitics for the stage $stage."
}
set prefix [expr {$stage eq "6_final" ? "" : "${stage}_"}]

# WORST PATHS
# Ten endpoints a check, each with the stage that takes the most delay: the
# cell, its size and the load it drives.
set table [open $::env(REPORTS_DIR)/${prefix}worst_paths_${mode}_$corner.txt w]
foreach {check delay} {setup max hold min} {
  puts $table "$mode $corner $check"
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 1005 "No $check paths in $mode at the $corner corner."
  }
  foreach path [lrange $paths 0 9] {
    set worst_delay 0.0
    set worst_stage ""
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set stage [expr {$arrival - $previous}]
        if {$stage > $worst_delay} {
          set worst_delay $stage
          set cell [get_cells -of_objects $pin]
          set worst_stage [format "%s (%s) %.3f ns" [get_full_name $pin] [get_property $cell ref_name] $stage]
        }
      }
      set previous $arrival
    }
    if {$worst_stage eq ""} { set worst_stage "no cell between the registers" }
    puts $table [format "  %8.3f  %s -> %s  \[%s\]  most: %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_name [get_property $path endpoint_clock]] $worst_stage]
  }
}
close $table
puts [exec cat $::env(REPORTS_DIR)/${prefix}worst_paths_${mode}_$corner.txt]
