# The block's timing model in a wrapper that holds it at its pins, timed
# with the mode's boundary SDC, against the flat design's port slacks.
set mode $::env(PDW_CHECK_MODE)
set corner $::env(PDW_CHECK_CORNER)
set model $::env(PDW_CHECK_MODEL)
set sdc $::env(PDW_CHECK_SDC)
set flat $::env(PDW_CHECK_FLAT)
set work $::env(PDW_CHECK_DIR)
set tolerance $::env(PDW_CHECK_TOLERANCE_NS)

proc fail {message} {
  global mode corner
  puts "MODEL CHECK FAIL $mode $corner: $message"
  exit 1
}

# As scripts/port_slacks.tcl reads them
proc slack_text {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e20} {
    return INF
  }
  # A port that reaches no check reads its own arrival, negated for setup, as
  # its slack: a required time of exactly 0. A path search for each port
  # instead took over 20 minutes in shift mode. Both properties come with six
  # decimals, so exactly 0 means equal within the last digit: a window of
  # 0.1 ps took a real hold check for none (hwdata[27], func fast, on the
  # release build of b096942: required 0.3588 ns, port arrival 0.3673 ns,
  # slack 0.3672 ns).
  set sign [expr {$side eq "max" ? -1 : 1}]
  foreach edge {rise fall} {
    set arrival [get_property [sta::get_port_pin $port] arrival_${side}_$edge]
    if {$arrival ne "INF" && abs($slack - $sign * $arrival) < 1.5e-6} {
      return INF
    }
  }
  return $slack
}

if {[catch {
  foreach file [list $model $sdc $flat {*}$::env(PDW_CHECK_LIBS)] {
    if {![file exists $file]} { fail "no $file" }
  }
  foreach library $::env(PDW_CHECK_LIBS) {
    read_liberty $library
  }
  read_liberty $model

  # FLAT SLACKS
  set flat_slacks [dict create]
  set input [open $flat r]
  gets $input
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} { fail "unreadable line in $flat: '$line'" }
    lassign $fields port direction setup hold
    dict set flat_slacks $port [list $direction $setup $hold]
  }
  close $input
  if {![dict size $flat_slacks]} { fail "no ports in $flat" }

  # WRAPPER
  set buses [dict create]
  dict for {port entry} $flat_slacks {
    set direction [string map {clock input} [lindex $entry 0]]
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
      dict lappend buses $base $bit
      dict set bus_direction $base $direction
    } else {
      dict set buses $port {}
      dict set bus_direction $port $direction
    }
  }
  file mkdir $work
  set wrapper $work/pdw_wrapper_${mode}_$corner.v
  set output [open $wrapper w]
  puts $output "module pdw_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $output "  [dict get $bus_direction $base] $range$base;"
  }
  puts $output "  pdw u_pdw ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design pdw_wrapper

  # CONSTRAINTS
  # As sign-off reads the flat design's: sourced at the top level, clocks
  # propagated, on-chip variation, recovery, removal and clock-gating checks.
  set ::pdw_corner $corner
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # COMPARISON
  set table [open $work/compare_${mode}_$corner.tsv w]
  puts $table "port\tcheck\tflat_ns\tmodel_ns\tdeviation_ps"
  set compared 0
  set failures {}
  set worst [dict create setup {0 -} hold {0 -}]
  dict for {port entry} $flat_slacks {
    lassign $entry direction flat_setup flat_hold
    if {$direction eq "clock"} continue
    set object [get_ports $port]
    foreach check {setup hold} side {max min} flat_slack [list $flat_setup $flat_hold] {
      set model_slack [slack_text $object $side]
      if {$flat_slack eq "INF" && $model_slack eq "INF"} continue
      incr compared
      if {$flat_slack eq "INF" || $model_slack eq "INF"} {
        lappend failures "$port $check: flat $flat_slack, model $model_slack"
        puts $table "$port\t$check\t$flat_slack\t$model_slack\t-"
        continue
      }
      set deviation [expr {$model_slack - $flat_slack}]
      puts $table [format "%s\t%s\t%.4f\t%.4f\t%.1f" $port $check $flat_slack $model_slack [expr {$deviation * 1e3}]]
      if {abs($deviation) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $deviation $port]
      }
      if {abs($deviation) > $tolerance} {
        lappend failures [format "%s %s: flat %.4f, model %.4f ns" $port $check $flat_slack $model_slack]
      }
    }
  }
  close $table

  # The paths of the largest deviations, for comparison with the flat design's
  set paths $work/worst_paths_${mode}_$corner.txt
  file delete $paths
  foreach check {setup hold} side {max min} {
    set port [lindex [dict get $worst $check] 1]
    if {$port eq "-"} continue
    set object [get_ports $port]
    set through [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    report_checks $through $object -path_delay $side -format full_clock_expanded -fields {slew cap} >> $paths
  }
} message]} {
  fail "the check stopped: $message"
}

foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
set summary [format "%d port slacks, largest deviation setup %.1f ps (%s), hold %.1f ps (%s), tolerance %.1f ps" \
  $compared [expr {[lindex [dict get $worst setup] 0] * 1e3}] [lindex [dict get $worst setup] 1] \
  [expr {[lindex [dict get $worst hold] 0] * 1e3}] [lindex [dict get $worst hold] 1] [expr {$tolerance * 1e3}]]
if {!$compared} {
  fail "no port slack to compare"
}
if {[llength $failures]} {
  fail "[llength $failures] of $summary"
}
puts "MODEL CHECK PASS $mode $corner: $summary"
