# Port budgets are read as plain clock-relative delays here, since the model
# describes the block from its pins, and the port drive is left out because
# write_timing_model would count it into every arc.
set views_drive 0
unset -nocomplain ::clock_tree_built
# The late cell derate of the SDC, for the budget arrival below
set ::late_derate 1.0
rename set_timing_derate set_timing_derate_sdc
proc set_timing_derate {args} {
  if {"-late" in $args && "-cell_delay" in $args} {
    set ::late_derate [lsearch -inline -regexp $args {^[0-9.]+$}]
  }
  set_timing_derate_sdc {*}$args
}
source scripts/views_session.tcl
rename set_timing_derate ""
rename set_timing_derate_sdc set_timing_derate

set views $::env(PDW_VIEWS_DIR)
set name pdw_${mode}_$corner
file mkdir $views
set raw $views/$name.raw.lib
write_timing_model -library_name $name $raw

# CHECK ARCS
# write_timing_model leaves every derate out (set_timing_derate changes none
# of its figures), and a user's -cell_delay derate reaches only the model's
# delay arcs. Each setup, hold, recovery and removal value is therefore taken
# again from the worst derated path of its pin, counting the capture latency
# only where the check counts it: a set_max_delay -ignore_clock_latency bound
# leaves it out, and so must the model.
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

proc check_value {port rise_fall related type} {
  upvar 1 clock_of clock_of
  set check [regsub {_(rising|falling)$} $type ""]
  set edge [expr {[string match *_rising $type] ? "-rise_to" : "-fall_to"}]
  set delay [expr {$check in {setup recovery} ? "max" : "min"}]
  set ends [find_timing_paths -${rise_fall}_from [get_ports $port] $edge [get_clocks [dict get $clock_of $related]] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} {
    return ""
  }
  set start [get_property [lindex [get_property $worst points] 0] arrival]
  set inside [expr {[$worst data_arrival_time] * 1e9 - $start}]
  set margin [expr {[$worst margin] * 1e9}]
  set latency [expr {[$worst is_path_delay] ? 0.0 : [$worst target_clk_delay] * 1e9}]
  set role [$worst check_role]
  if {$delay eq "max"} {
    set value [expr {$inside + $margin - $latency}]
  } else {
    set value [expr {$latency + $margin - $inside}]
  }
  return [list $value [expr {$role in {recovery removal} ? $role : $check}]]
}

# OUTPUTS UNDER A LATENCY-FREE BOUND
# An output bounded by set_max_delay -ignore_clock_latency is timed from its
# register's clock pin, while the model's clock-to-output arc starts at the
# block's clock pin, so that arc loses the launch latency. It is read after
# the derates are taken off, as the model's arcs are written without them.
# Such a bound also ignores the arrival at the register that the output's
# budget counts from, which the boundary SDC takes off every output delay of
# that budget, so the arc gains that arrival back, less the late derate that
# the user applies to the arc again.
proc read_table {file} {
  set input [open $file r]
  gets $input
  set rows {}
  while {[gets $input line] >= 0} { lappend rows [split $line \t] }
  close $input
  return $rows
}
set budget_arrival [dict create]
foreach row [read_table $::env(PDW_VIEWS_CHECK_DIR)/arrival_${mode}_$corner.tsv] {
  dict set budget_arrival [lindex $row 0] [lindex $row 2]
}
set referenced [dict create]
foreach row [read_table $::env(PDW_VIEWS_CHECK_DIR)/referenced_${mode}_$corner.tsv] {
  dict set referenced [lindex $row 0] [lindex $row 1]
}

proc output_shifts {} {
  global budget_arrival referenced
  set shifts [dict create]
  foreach port [get_ports -filter "direction == output" *] {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    if {[$end is_path_delay]} {
      set start [get_property [lindex [get_property $end points] 0] pin]
      set register [get_cells -of_objects $start]
      set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
      if {![llength $clock_pin]} {
        utl::error FLW 1410 "[get_full_name $port] is launched by [get_full_name $start], which has no CLK pin."
      }
      set shift [expr {-[get_property $clock_pin arrival_max_rise]}]
      set name [get_full_name $port]
      if {[dict exists $referenced $name]} {
        set shift [expr {$shift + [dict get $budget_arrival [dict get $referenced $name]] / $::late_derate}]
      }
      dict set shifts $name $shift
    }
  }
  return $shifts
}

# REWRITE
# The raw model is copied line by line, with the check values replaced, the
# bound outputs shifted, and the header, area and leakage put right.
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
set input [open $raw r]
set lines [split [read $input] "\n"]
close $input

set values [dict create]
set pin ""
set type ""
set related ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} continue
  if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
      foreach rise_fall {rise fall} {
        dict set values $pin,$related,$type,$rise_fall [check_value $pin $rise_fall $related $type]
      }
    }
  }
}
unset_timing_derate
set shifts [output_shifts]

# An arc, or the rise or fall half of one, whose every path the mode cuts by
# an exception (a hold false path between clocks, for one) is left out.
set dropped [dict create]
set left_out 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {![regexp {^(\s*)timing\(\)} $line -> indent]} continue
  set start $index
  set halves {}
  for {set end [expr {$index + 1}]} {[lindex $lines $end] ne "$indent\}"} {incr end} {
    set inner [lindex $lines $end]
    regexp {related_pin : "([^"]+)"} $inner -> related
    regexp {timing_type : (\w+);} $inner -> type
    if {[regexp {^\s*(rise|fall)_constraint\(} $inner -> half]} { lappend halves $half $end }
  }
  if {![regexp {^(setup|hold|recovery|removal)_} $type]} continue
  set kept 0
  foreach {half first} $halves {
    if {[lindex [dict get $values $pin,$related,$type,$half] 0] eq ""} {
      foreach line_index [list $first [expr {$first + 1}] [expr {$first + 2}]] { dict set dropped $line_index 1 }
    } else {
      incr kept
    }
  }
  if {!$kept} {
    for {set line_index $start} {$line_index <= $end} {incr line_index} { dict set dropped $line_index 1 }
    incr left_out
  }
  set index $end
}

set commit $::env(PDW_VIEWS_COMMIT)
set output [open $views/$name.lib.new w]
puts $output "/* Timing model of pdw, $mode mode, $corner corner. Generated by scripts/views.tcl from
   [file tail $database] and [file tail $spef] of the route of commit $commit.
   Check arcs carry the SDC's derates; delay arcs carry none, since the user's derate reaches them.
   Written without port drive, at the input slews that the drive gives. */"
set pin ""
set type ""
set related ""
set group ""
set index -1
foreach line $lines {
  if {[dict exists $dropped [incr index]]} continue
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin : "([^"]+)"} $line -> related
  regexp {^\s*(rise|fall)_constraint\(} $line -> group
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> group
  if {[regexp {^(\s*)timing_type : (\w+);} $line -> indent type]} {
    set key $pin,$related,$type
    if {[dict exists $values $key,rise]} {
      set role [lindex [dict get $values $key,rise] 1]
      if {$role eq ""} { set role [lindex [dict get $values $key,fall] 1] }
      if {$role ne ""} {
        set line "${indent}timing_type : [regsub {^\w+_} $type ${role}_];"
      }
    }
  } elseif {[regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]} {
    if {$group in {rise fall} && [dict exists $values $pin,$related,$type,$group]} {
      set line [format {%svalues("%.5f");} $indent [lindex [dict get $values $pin,$related,$type,$group] 0]]
    } elseif {$group in {cell_rise cell_fall} && [dict exists $shifts $pin]} {
      set shift [dict get $shifts $pin]
      set numbers [lmap number [split $numbers ,] {format %.5f [expr {$number + $shift}]}]
      set line "${indent}values(\"[join $numbers ,]\");"
    }
  } elseif {[regexp {^(\s*)area : ([0-9.]+)\s*;?\s*$} $line -> indent area]} {
    # write_timing_model ends the area without a semicolon
    set line "${indent}area : $area;"
    append line "\n${indent}cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];"
  }
  puts $output $line
}
close $output
file rename -force $views/$name.lib.new $views/$name.lib
file delete $raw
utl::info FLW 1403 "Timing model $name.lib: [dict size $values] check values from derated paths, $left_out arcs cut\
  by the mode's exceptions left out, [dict size $shifts] outputs without launch latency, leakage [format %.3f [expr {$leakage * 1e3}]] mW."
