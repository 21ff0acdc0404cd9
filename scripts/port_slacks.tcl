# The flat design as sign-off times it: port drive, and budgets from the mean
# clock arrival of the built tree.
set views_drive 1
set ::clock_tree_built 1

# Outputs whose budget counts from a register, by clock
set ::referenced_outputs [dict create]
rename ::sta::set_output_delay_cmd ::sta::set_output_delay_sdc
proc ::sta::set_output_delay_cmd {pin edge clock clock_edge reference args} {
  if {$reference ne "NULL"} {
    dict set ::referenced_outputs [sta::get_full_name $pin] [sta::get_name $clock]
  }
  ::sta::set_output_delay_sdc $pin $edge $clock $clock_edge $reference {*}$args
}
source scripts/views_session.tcl

set check $::env(PDW_VIEWS_CHECK_DIR)
file mkdir $check

# PORT SLACKS
# The worst setup and hold slack through each port, in ns; an unconstrained
# port reads INF. A clock port's slack is that of every path its registers
# launch, so it is listed as a clock and not compared.
proc port_slack {port side} {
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
  return [format %.4f $slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set table [open $check/flat_${mode}_$corner.tsv w]
puts $table "port\tdirection\tsetup_ns\thold_ns"
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]] {
  lassign $port name object
  set direction [get_property $object direction]
  if {$direction ni {input output}} continue
  if {$name in $clock_ports} {
    set direction clock
  }
  puts $table "$name\t$direction\t[port_slack $object max]\t[port_slack $object min]"
}
close $table

# INPUT SLEWS
# The edge that the port drive gives each input, for the model's session
set table [open $check/slew_${mode}_$corner.tsv w]
puts $table "port\trise_max_ns\tfall_max_ns\trise_min_ns\tfall_min_ns"
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  set object [get_ports $port]
  puts $table [join [concat $port [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.4f [get_property $object $property]
  }]] \t]
}
close $table

# BUDGET REFERENCES
# The register that each clock's budgets count from, and its latest and
# earliest clock arrival, as the budgets' -max and -min delays take them.
set table [open $check/arrival_${mode}_$corner.tsv w]
puts $table "clock\tregister_pin\tlatest_ns\tearliest_ns"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin_name
  set pin $::clock_arrival::chosen($key)
  puts $table [format "%s\t%s\t%.4f\t%.4f" $clock $pin_name \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $table

set table [open $check/referenced_${mode}_$corner.tsv w]
puts $table "port\tclock"
dict for {port clock} $::referenced_outputs {
  puts $table "$port\t$clock"
}
close $table
utl::info FLW 1404 "Flat port slacks and budget references of $mode at $corner written to $check."
