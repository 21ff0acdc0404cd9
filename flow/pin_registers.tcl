# SRAM READ REGISTERS
# Each register that captures an SRAM output is placed in the channel in
# front of its pin and held there through global placement. The 512-word
# reads leave under 1 ns for the wire, and a register placed by wire length
# alone stood beyond the facing macro, where its read data crossed the macro
# with no vertical routing track left (runs record, first clock tree and
# global route). The registers are released after global placement, and the
# detailed placer legalizes them where they stand.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset $row_height
set core [$block getCoreArea]

# The cells from an SRAM output to the register that captures it: the
# register alone, or up to two gates of its enable mux, each with a fanout of
# one, and the register. Empty when no such register exists.
proc capture_chain {iterm depth} {
  set sinks {}
  foreach sink [[$iterm getNet] getITerms] {
    if {![$sink isOutputSignal]} { lappend sinks $sink }
  }
  if {[llength $sinks] != 1} { return {} }
  set sink [lindex $sinks 0]
  set cell [$sink getInst]
  if {[[$cell getMaster] isSequential]} {
    return [expr {[[$sink getMTerm] getName] eq "D" ? [list $cell] : {}}]
  }
  if {$depth == 0 || [[$cell getMaster] isBlock]} { return {} }
  foreach output [$cell getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set rest [capture_chain $output [expr {$depth - 1}]]
      return [expr {[llength $rest] ? [linsert $rest 0 $cell] : {}}]
    }
  }
  return {}
}

set ::pin_registers {}
set registers 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  set faces_north [expr {[$sram getOrient] eq "MX"}]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set chain [capture_chain $iterm 2]
    if {!$found || ![llength $chain]} continue
    set step [expr {($registers % 3) * $row_height}]
    set y [expr {$faces_north ? [$box yMax] + $inset + $step : [$box yMin] - $inset - $row_height - $step}]
    foreach cell $chain {
      set width [[$cell getMaster] getWidth]
      set x [expr {max([$box xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend ::pin_registers $cell
    }
    incr registers
  }
}
utl::info FLW 941 "Held $registers SRAM read registers and [expr {[llength $::pin_registers] - $registers}] gates before them in the channels for global placement."

# REGISTERS BEHIND THE QUEUE AND HISTORY READS
# The registers that take a queue or history read register's output through at
# most four gates (the queue's stage, head and head copies, whose load mux
# synthesis shares, and the history's snapshot word) are held at the west mouth of that channel. Placed by wire
# length alone they stood behind the SRAM column, at the tracks, and their
# data crossed the SRAMs with no vertical routing track left (runs record,
# catch-up at global route). From the mouth their outputs run west of the
# column. They are released with the read registers.
proc reached_registers {cell depth} {
  set found {}
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      set next [$sink getInst]
      if {[[$next getMaster] isBlock]} continue
      if {[[$next getMaster] isSequential]} {
        if {[[$sink getMTerm] getName] eq "D"} { lappend found $next }
      } elseif {$depth > 0} {
        lappend found {*}[reached_registers $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set held [dict create]
foreach cell $::pin_registers { dict set held [$cell getName] 1 }
set mouth_groups [dict create]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  if {![string match u_queue.* [$sram getName]] && ![string match *u_hist_ram* [$sram getName]]} continue
  set box [$sram getBBox]
  set faces_north [expr {[$sram getOrient] eq "MX"}]
  set channel_y [expr {$faces_north ? [$box yMax] : [$box yMin]}]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set chain [capture_chain $iterm 2]
    if {![llength $chain]} continue
    foreach cell [reached_registers [lindex $chain end] 4] {
      if {[dict exists $held [$cell getName]]} continue
      dict set held [$cell getName] 1
      dict lappend mouth_groups [list [$box xMin] $channel_y] $cell
    }
  }
}

set mouth_gap [expr {round(10 * $micron)}]
set second 0
dict for {mouth cells} $mouth_groups {
  lassign $mouth mouth_x channel_y
  set rows 24
  set x [expr {$mouth_x - $mouth_gap}]
  set index 0
  set column_width 0
  foreach cell $cells {
    set row [expr {$index % $rows}]
    if {$row == 0 && $index > 0} {
      set x [expr {$x - $column_width}]
      set column_width 0
    }
    set width [[$cell getMaster] getWidth]
    set column_width [expr {max($column_width, $width)}]
    set y [expr {$channel_y + ($row - $rows / 2) * $row_height}]
    $cell setLocation [expr {$x - $width}] $y
    $cell setPlacementStatus FIRM
    lappend ::pin_registers $cell
    incr index
    incr second
  }
}
utl::info FLW 943 "Held $second registers behind the queue and history reads at their channels' west mouths."

# TIE CELLS AT SRAM PINS
# A tie cell that drives SRAM pins alone stands in front of its first pin.
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
      if {$sink ne $output} { lappend pins $sink }
    }
  }
  if {![llength $pins]} continue
  set sram_pins 1
  foreach pin $pins {
    if {![[[$pin getInst] getMaster] isBlock]} { set sram_pins 0 }
  }
  if {!$sram_pins} continue
  set sram [[lindex $pins 0] getInst]
  set box [$sram getBBox]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set faces_north [expr {[$sram getOrient] eq "MX"}]
  set y [expr {$faces_north ? [$box yMax] + $inset + 3 * $row_height : [$box yMin] - $inset - 4 * $row_height}]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {max([$box xMin], min($pin_x - $width / 2, [$core xMax] - $width))}] $y
  $inst setPlacementStatus FIRM
  lappend ::pin_registers $inst
  incr ties
}
utl::info FLW 944 "Held $ties tie cells in front of their SRAM pins."

# FRONT-END CHAIN
# The plan holds the hysteresis chain, from the compare registers and the
# chain state to the pulse state machine's registers, to 3 ns at the slow
# corner after placement (scripts/chain_timing.tcl). The flow's clk_env
# period lets it take 7.27 ns, so nothing in placement kept it short, and the
# placement of the floorplan with cut rows left it at 3.207 ns. A max delay
# of 2.8 ns on those paths, in the flow's constraints only, makes them
# critical for the timing-driven placer and the repairs. It tightens and
# relaxes nothing in the sign-off modes.
set envelope u_frontend.u_envelope
set chain_starts [get_cells "$envelope.above_high* $envelope.above_low* $envelope.active* $envelope.hold*"]
set chain_ends [get_cells "$envelope.active* $envelope.hold* $envelope.lead\$* $envelope.lead_lane* $envelope.trail_lane\[*"]
if {![llength $chain_starts] || ![llength $chain_ends]} {
  utl::error FLW 997 "Front-end chain registers not found."
}
set_max_delay 2.8 -from $chain_starts -to $chain_ends
