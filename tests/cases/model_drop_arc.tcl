# Deliberate test fault: a copy of a timing model without one timing arc.
# Usage: tclsh tests/cases/model_drop_arc.tcl MODEL COPY PIN TIMING_TYPE
lassign $argv model copy pin type
set input [open $model r]
set lines [split [read $input] "\n"]
close $input

# The arc is the timing group of the pin that holds the timing type
set start -1
set in_pin 0
set dropped {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq $pin}] }
  if {$in_pin && [regexp {^\s*timing\(\)} $line]} { set start $index }
  if {$start >= 0 && [string trim $line] eq "timing_type : $type;"} {
    set depth 0
    for {set end $start} {$end < [llength $lines]} {incr end} {
      incr depth [regexp -all {\{} [lindex $lines $end]]
      incr depth -[regexp -all {\}} [lindex $lines $end]]
      if {$depth == 0} break
    }
    set dropped [list $start $end]
    break
  }
}
if {![llength $dropped]} {
  puts stderr "No $type arc on $pin in $model."
  exit 1
}
set output [open $copy w]
puts -nonewline $output [join [lreplace $lines {*}$dropped] "\n"]
close $output
puts "Dropped the $type arc of $pin, lines [expr {[lindex $dropped 0] + 1}] to [expr {[lindex $dropped 1] + 1}] of $model."
