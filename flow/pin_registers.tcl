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

# TIE CELLS AT SRAM PINS
# A tie cell that drives SRAM pins alone stands in front of its first pin,
# held there through global placement and released with the read registers.
# Placed by wire length alone against the channels' density, 43 of the
# interval SRAM's ties stood over 300 um from their pins and queue SRAM 3's
# ties as far as the stagger channel, and their nets crossed the SRAMs where
# the global route left its last overflow (runs record, design repairs in
# layout).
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
