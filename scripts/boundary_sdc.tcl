#!/usr/bin/env tclsh
# Usage: tclsh scripts/boundary_sdc.tcl MODE OUTPUT CORNER ARRIVAL_TSV [CORNER ARRIVAL_TSV ...]
#
# Writes the block-boundary SDC of a mode from constraints/MODE.sdc and the
# files that it sources, with the register that each budget counts from
# replaced by that register's clock arrival at each corner (the arrival
# tables of scripts/port_slacks.tcl).

lassign $argv mode output
set arrival_files [lrange $argv 2 end]
if {$mode eq "" || $output eq "" || ![llength $arrival_files] || [llength $arrival_files] % 2} {
  puts stderr "Usage: tclsh scripts/boundary_sdc.tcl MODE OUTPUT CORNER ARRIVAL_TSV ..."
  exit 2
}

# ARRIVALS
set arrivals [dict create]
foreach {corner file} $arrival_files {
  set input [open $file r]
  gets $input
  while {[gets $input line] >= 0} {
    if {[llength [split $line \t]] != 4} {
      puts stderr "$file: unreadable line '$line'"
      exit 1
    }
    lassign [split $line \t] clock pin latest earliest
    if {[dict exists $arrivals $corner $clock] && [dict get $arrivals $corner $clock] ne [list $latest $earliest]} {
      puts stderr "$file: $clock has two budget references"
      exit 1
    }
    dict set arrivals $corner $clock [list $latest $earliest]
  }
  close $input
}

# RECORDING
# The SDC runs in an interpreter of its own, in which every constraint command
# only records its words and each object query returns the query's own text.
set kept {}
set left_out {}
set file_stack {}
set line_of_command 0
interp create sdc

proc comment_above {file line} {
  set lines [split [read [set input [open $file r]]] "\n"]
  close $input
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {[regexp {^set \w+ } $text] && ![llength $block]} continue
    if {![string match "#*" $text]} break
    set block [linsert $block 0 $text]
  }
  return $block
}

proc run_file {file} {
  global file_stack line_of_command
  if {$file eq "/opt/signoff/sdc.tcl"} return
  if {![file exists $file]} {
    error "no file $file"
  }
  set input [open $file r]
  set lines [split [read $input] "\n"]
  close $input
  lappend file_stack $file
  set command ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} { set first $number }
    append command $line "\n"
    if {![info complete $command] || [regexp {\\$} $line]} continue
    set saved $line_of_command
    set line_of_command $first
    sdc eval $command
    set line_of_command $saved
    set command ""
  }
  set file_stack [lrange $file_stack 0 end-1]
}

proc where {} {
  global file_stack line_of_command
  return [list [lindex $file_stack end] $line_of_command]
}

proc record {name args} {
  global kept left_out
  lassign [where] file line
  set text [join [concat $name [lmap word $args {word_text $word}]] " "]
  if {[regexp {\[get_(cells|pins|nets) } $text]} {
    lappend left_out [list $file $line $text]
    return
  }
  if {$name in {set_input_delay set_output_delay}} {
    set text [budget $name $args]
  }
  lappend kept [list $file $line $text]
}

proc word_text {word} {
  if {[string index $word 0] eq "\["} {
    return $word
  }
  if {[string is double -strict $word] || [regexp {^[-\w.*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# A budget with a reference pin counts from that register's arrival: the
# latest for -max, the earliest for -min. An input arrives that much later
# than the clock at the block's pin, and an output is captured that much later.
proc budget {name words} {
  set reference [lsearch -exact $words -reference_pin]
  if {$reference < 0} {
    return [join [concat $name [lmap word $words {word_text $word}]] " "]
  }
  set clock [lindex [lindex $words [expr {$reference + 1}]] 1]
  set words [lreplace $words $reference [expr {$reference + 1}]]
  set side ""
  foreach flag {-max -min} index {0 1} {
    if {$flag in $words} { set side $index }
  }
  if {$side eq ""} {
    error "$name from the mean arrival of $clock needs -max or -min"
  }
  set value_index [expr {[llength $words] - 2}]
  set value [lindex $words $value_index]
  if {![string is double -strict $value]} {
    error "$name: no delay value before the ports in '$words'"
  }
  set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
  set words [lreplace $words $value_index $value_index \
    "\[expr {$value $sign \[lindex \[dict get \$::pdw_arrivals $clock\] $side\]}\]"]
  return [join [concat $name [lmap word $words {word_text $word}]] " "]
}

foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_disable_timing
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_clock_latency set_input_transition set_max_transition
    set_max_fanout set_max_capacitance} {
  interp alias sdc $command {} record $command
}
foreach query {get_ports get_clocks get_cells get_pins get_nets} {
  interp alias sdc $query {} query $query
}
foreach query {all_clocks all_inputs all_outputs} {
  interp alias sdc $query {} query $query
}
proc query {name args} {
  if {![llength $args]} {
    return "\[$name\]"
  }
  return "\[$name {[regsub -all {\s+} [string trim [join $args]] " "]}\]"
}
interp alias sdc at_mean_arrival {} mean_reference
proc mean_reference {clock} {
  return [list -clock $clock -reference_pin [list mean $clock]]
}
interp alias sdc source {} run_file

if {[catch {run_file constraints/$mode.sdc} message]} {
  lassign [where] file line
  puts stderr "$file:$line: $message"
  exit 1
}

# OUTPUT
set clocks_used [dict create]
foreach entry $kept {
  foreach {-> clock} [regexp -all -inline {\$::pdw_arrivals (\w+)} [lindex $entry 2]] {
    dict set clocks_used $clock 1
  }
}
foreach corner [dict keys $arrivals] {
  foreach clock [dict keys $clocks_used] {
    if {![dict exists $arrivals $corner $clock]} {
      puts stderr "No $corner arrival for $clock."
      exit 1
    }
  }
}

set out [open $output.new w]
puts $out "# Boundary constraints of pdw in $mode mode, for a design that holds the block as its timing model."
puts $out "# Generated by scripts/boundary_sdc.tcl from constraints/$mode.sdc and the files it sources."
puts $out ""
puts $out "# BUDGET REFERENCE"
puts $out "# Port budgets count from the clock arrival at the register that sign-off takes"
puts $out "# as the mean of its tree, in ns, latest for -max and earliest for -min. Set"
puts $out "# pdw_corner to [join [dict keys $arrivals] {, }] before this file is read."
puts $out "if {!\[info exists ::pdw_corner\]} {"
puts $out "  error \"Set pdw_corner to one of [dict keys $arrivals] before reading this file.\""
puts $out "}"
puts $out "set ::pdw_arrivals \[dict get {"
dict for {corner clocks} $arrivals {
  set pairs {}
  foreach clock [lsort [dict keys $clocks_used]] {
    lappend pairs "$clock {[dict get $clocks $clock]}"
  }
  puts $out "  $corner {[join $pairs { }]}"
}
puts $out "} \$::pdw_corner\]"

set previous_file ""
foreach entry $kept {
  lassign $entry file line text
  set comment [comment_above $file $line]
  if {[llength $comment] || $file ne $previous_file} {
    puts $out ""
  }
  foreach comment_line $comment {
    puts $out $comment_line
  }
  puts $out $text
  set previous_file $file
}

puts $out ""
puts $out "# LEFT OUT"
puts $out "# These commands of the mode name cells inside the block, which its timing"
puts $out "# model does not have. The model was written with them in force."
foreach entry $left_out {
  lassign $entry file line text
  puts $out "#   $file:$line  [regsub -all {\s+} $text { }]"
}
close $out
file rename -force $output.new $output
puts "Boundary SDC of $mode: [llength $kept] commands kept, [llength $left_out] left out, written to $output."
