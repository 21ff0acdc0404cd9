# TIMING BY CLOCK
# Setup and hold for every clock at both corners, written to timing_table_file.
set table [open $timing_table_file w]
puts $table [format "%-8s %-6s %-6s %9s %10s %8s" clock corner check wns_ns tns_ns failing]
foreach corner {slow fast} {
  foreach check {max min} {
    foreach clock {clk_env clk_pri hclk tck} {
      set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $check -group_path_count 1]
      if {![llength $worst]} continue
      # Path objects do not survive the next search, so the slack is read first.
      set wns [get_property [lindex $worst 0] slack]
      set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set tns 0.0
      foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
      set check_name [expr {$check eq "max" ? "setup" : "hold"}]
      puts $table [format "%-8s %-6s %-6s %9.3f %10.3f %8d" $clock $corner $check_name $wns $tns [llength $failing]]
    }
  }
}
close $table
puts [exec cat $timing_table_file]
