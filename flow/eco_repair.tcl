# Repairs of a round of flow/eco.tcl, sourced by it: late clock leaves, clock
# pins far from their driver, slew and load, setup, hold and reset release.

# LATE CLOCK LEAVES
# The clock tree stage puts a repeater half way along a long branch, with no
# regard to the SRAMs. The SRAMs stand in a column on the east edge, in
# facing pairs, and the channels between the two SRAMs of a pair open only to
# the west, so such repeaters came to stand in one channel and drive leaf
# buffers in the next, over about 1,300 um of wire through both mouths. On
# the routed and repaired run of commit 47c54a1 the queue read registers in
# the south-east channels were the latest clk_pri sinks, 2.67 to 2.93 ns from
# the pin at the slow corner, against 2.13 to 2.69 ns for the rest (runs
# record, repair rounds and the reset release check, clock trees). A trial at
# the tree stage that fed the channels from the root made every other sink
# later (same record), so the change is made here, on the routed design with
# extracted parasitics, where each arrival is read and not estimated.
#
# A leaf buffer (one that drives register or SRAM clock pins) whose output
# arrives after 2.65 ns, 0.05 ns inside the insertion limit, is fed again
# where that gains enough (below). Late leaves are grouped by the ungated or
# gated net at the top of their buffer chain, by channel (or by place outside
# the channels), and by x, at most eight to a group. Each group gets a buffer
# of its own beside a source buffer of the same tree, which drives the
# group's leaves over one wire, through the channel's mouth where the group
# lies in a channel. The arrival at the leaf inputs is estimated from the
# source's own output arrival, 0.14 ns for the new buffer and 0.2 ns per mm
# of wire (the routed tree of that run: 0.165 ns for a buffer and 110 um,
# 0.42 ns for a buffer and about 1,300 um). Of the tree buffers with room
# under the fanout limit whose estimate is within 0.15 ns of the median
# arrival at the inputs of that tree's leaves, the one with the shortest wire
# is taken; where there is none, the one with the estimate nearest the
# median. In a trial on the route of 47c54a1 that took the estimate nearest
# the median, a group in a south-east channel was fed over about 1,700 um
# from the north.
#
# A leaf in a channel is fed again wherever the estimate is earlier than its
# input now; a leaf elsewhere only where that gains at least 0.2 ns: the
# gated trees of the stream buffer end at 2.65 to 2.69 ns, and a source that
# gains less than that feeds only some of their leaves earlier, which leaves
# the latest where it was. The rule is per leaf: in a trial that applied it
# to a group's earliest leaf, a stream buffer repeater at 2.775 ns shared its
# group with leaves at 2.67 and was left. A register that a far tree buffer
# drives directly gets a buffer beside its clock pin later in the same round
# (clock pins far from their driver, below), and that buffer is a leaf for
# the next round: in a trial on the route of 47c54a1, one such leaf in the
# southern channel, fed from the next channel, read 2.744 ns after the first
# round, and by the estimate above the 0.2 ns rule would have left it.
#
# The new buffer stands beside its source, so that the source's net takes one
# more pin and not the wire. Tree buffers left without a load are removed.
# Once fed so, a leaf is no longer late, so later rounds find little to do.
#
# Arrivals are read as the clock report reads them: in the functional mode,
# so that tck does not pass the clock muxes, and without the derate of the
# constraints, which are set again afterwards from the loaded SDC.
unset_timing_derate
set_case_analysis 0 [get_ports {test_mode scan_en}]
set late_ns 2.65
set late_window_ns 0.15
set late_gain_ns 0.2
set late_buffer_ns 0.14
set late_wire_ns_per_um 0.0002
set late_fanout 8
set late_master [[ord::get_db] findMaster sg13g2_buf_16]
set micron [$block getDbUnitsPerMicron]

proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
proc is_tree_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {![llength $sta_pin]} { return "" }
  return [get_property $sta_pin arrival_max_rise]
}

# Channels: the space between two SRAMs that face each other 40 to 150 um
# apart over at least 200 um, with no other SRAM between them. The mouth is
# the open side away from the core edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set ::channels {}
foreach lower $macros {
  set low_box [$lower getBBox]
  foreach upper $macros {
    set up_box [$upper getBBox]
    set gap [expr {[$up_box yMin] - [$low_box yMax]}]
    if {$gap < 40 * $micron || $gap > 150 * $micron} continue
    set x0 [expr {max([$low_box xMin], [$up_box xMin])}]
    set x1 [expr {min([$low_box xMax], [$up_box xMax])}]
    if {$x1 - $x0 < 200 * $micron} continue
    set y0 [$low_box yMax]
    set y1 [$up_box yMin]
    set blocked 0
    foreach other $macros {
      set box [$other getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { set blocked 1 }
    }
    if {$blocked} continue
    if {$x0 - [$core xMin] >= [$core xMax] - $x1} {
      set mouth [list [expr {$x0 - 15 * $micron}] [expr {($y0 + $y1) / 2}]]
    } else {
      set mouth [list [expr {$x1 + 15 * $micron}] [expr {($y0 + $y1) / 2}]]
    }
    lappend ::channels [list $x0 $y0 $x1 $y1 $mouth]
  }
}
proc channel_of {x y} {
  set index 0
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $index }
    incr index
  }
  return -1
}

# The tree: every buffer on the way up from a register or SRAM clock pin, with
# the net at the top of its chain, and the leaves among them.
set tree_root [dict create]
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || ![is_tree_buffer $driver]} continue
  dict set leaves [$driver getName] $driver
  set chain {}
  set inst $driver
  while {$inst ne "" && [is_tree_buffer $inst] && ![dict exists $tree_root [$inst getName]]} {
    lappend chain $inst
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [dict exists $tree_root [$inst getName]]} {
    set root [dict get $tree_root [$inst getName]]
  } else {
    set root [[[lindex $chain end] findITerm A] getNet]
  }
  foreach member $chain { dict set tree_root [$member getName] $root }
}

# The median arrival at the leaf inputs of each top net.
set leaf_inputs [dict create]
dict for {name inst} $leaves {
  set arrival [pin_arrival $inst A]
  if {$arrival ne ""} { dict lappend leaf_inputs [[dict get $tree_root $name] getName] $arrival }
}
set target [dict create]
dict for {root_name arrivals} $leaf_inputs {
  set sorted [lsort -real $arrivals]
  dict set target $root_name [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Late leaves, grouped.
set late_groups [dict create]
dict for {name inst} $leaves {
  set arrival [pin_arrival $inst X]
  if {$arrival eq "" || $arrival <= $late_ns} continue
  lassign [inst_center $inst] x y
  set channel [channel_of $x $y]
  set key [list [[dict get $tree_root $name] getName] $channel]
  if {$channel < 0} { lappend key [expr {int($x / (200 * $micron))}] [expr {int($y / (200 * $micron))}] }
  dict lappend late_groups $key [list $x $y $inst $arrival]
}

set late_fed 0
set late_added 0
set late_index 0
set late_removed 0
dict for {key members} $late_groups {
  lassign $key root_name channel
  set members [lsort -integer -index 0 $members]
  set count [expr {int(ceil([llength $members] / double($late_fanout)))}]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set goal [dict get $target $root_name]
    set best ""
    dict for {name root} $tree_root {
      if {[$root getName] ne $root_name || [dict exists $leaves $name]} continue
      set candidate [$block findInst $name]
      if {$candidate eq "NULL"} continue
      set net [[$candidate findITerm X] getNet]
      if {$net eq "NULL"} continue
      if {[net_loads $net] >= $late_fanout} continue
      set arrival [pin_arrival $candidate X]
      if {$arrival eq ""} continue
      lassign [inst_center $candidate] source_x source_y
      if {$channel >= 0 && [channel_of $source_x $source_y] != $channel} {
        lassign [lindex $::channels $channel 4] mouth_x mouth_y
        set length [expr {abs($source_x - $mouth_x) + abs($source_y - $mouth_y) + abs($mouth_x - $center_x) + abs($mouth_y - $center_y)}]
      } else {
        set length [expr {abs($source_x - $center_x) + abs($source_y - $center_y)}]
      }
      set estimate [expr {$arrival + $late_buffer_ns + $late_wire_ns_per_um * double($length) / $micron}]
      set within [expr {abs($estimate - $goal) <= $late_window_ns}]
      if {$best eq "" || ($within && !$best_within) || ($within && $length < $best_length) \
          || (!$within && !$best_within && abs($estimate - $goal) < abs($best_estimate - $goal))} {
        set best $candidate
        set best_estimate $estimate
        set best_length $length
        set best_within $within
      }
    }
    if {$best eq ""} {
      utl::warn FLW 955 "No source for [llength $group] late clock leaves under $root_name."
      continue
    }
    set gain [expr {$channel >= 0 ? 0.0 : $late_gain_ns}]
    set kept {}
    foreach member $group {
      set arrival [pin_arrival [lindex $member 2] A]
      if {$best_estimate > $arrival - $gain} {
        utl::info FLW 953 "Clock leaf [[lindex $member 2] getName] under $root_name left: the best source, [$best getName], gives [format %.3f $best_estimate] ns against [format %.3f $arrival] ns now."
      } else {
        lappend kept $member
      }
    }
    if {![llength $kept]} continue
    set group $kept
    # Names go on from those of earlier rounds: odb gives no cell for a name
    # in use, and a second round stopped on that in a trial.
    while {[$block findInst "clkbuf_late_$late_index"] ne "NULL" || [$block findNet "clknet_late_$late_index"] ne "NULL"} {
      incr late_index
    }
    set buffer [odb::dbInst_create $block $late_master "clkbuf_late_$late_index"]
    lassign [inst_center $best] source_x source_y
    $buffer setLocation $source_x $source_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_late_$late_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm X] getNet]
    [$buffer findITerm X] connect $net
    set old_drivers {}
    foreach member $group {
      set leaf [lindex $member 2]
      set input [$leaf findITerm A]
      lappend old_drivers [net_driver [$input getNet]]
      $input disconnect
      $input connect $net
      utl::info FLW 956 "Clock leaf [$leaf getName] at [format %.3f [lindex $member 3]] ns fed from [$best getName] at [format %.3f [pin_arrival $best X]] ns through clkbuf_late_$late_index, estimated [format %.3f $best_estimate] ns at its input against a median of [format %.3f $goal]."
      incr late_fed
    }
    incr late_added
    # Tree buffers left without a load go, up their chain.
    foreach driver [lsort -unique $old_drivers] {
      while {$driver ne "" && [is_tree_buffer $driver]} {
        set output [[$driver findITerm X] getNet]
        if {$output ne "NULL" && [net_loads $output] > 0} break
        set up [net_driver [[$driver findITerm A] getNet]]
        utl::info FLW 957 "Clock buffer [$driver getName] has no load left and is removed."
        odb::dbInst_destroy $driver
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr late_removed
        set driver $up
      }
    }
  }
}
unset_case_analysis [get_ports {test_mode scan_en}]
set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set derates 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_timing_derate } $line]} { eval $line; incr derates }
}
close $stream
if {!$derates} { utl::error FLW 954 "No derate in 5_1_grt.sdc to set again." }
global_connect
utl::info FLW 958 "Late clock leaves: $late_fed fed again through $late_added buffers, $late_removed buffers removed."

# CLOCK PINS FAR FROM THEIR DRIVER
# The tree builder hangs a few registers that are held at the SRAM pins on a
# net far from its driver: after the tree of the floorplan with cut rows,
# three queue read registers sat on an upper branch net 300 to 720 um from
# its buffer, with 0.34 to 0.36 ns of slew at the slow corner on placement
# parasitics, and sign-off's limit is 150 ps at the typical corner. Each
# register clock pin whose slow-corner slew is over 0.2 ns gets a clock
# buffer of its own beside it, so that the long wire ends at a buffer input.
# SRAM clock pins are left: buffered in a trial, the history SRAMs' clocks
# came 0.41 ns later through the new buffer at the end of a 0.38 pF leaf net,
# and hold at their data inputs fell to -0.33 ns at the fast corner.
set clock_fixes 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  if {[get_property $pin slew_max] <= 0.2} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
  utl::info FLW 988 "Clock pin [get_full_name $pin]: slew [format %.3f [get_property $pin slew_max]] ns, buffered."
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clkpin_buf_$clock_fixes -net_name clkpin_net_$clock_fixes
  incr clock_fixes
}
utl::info FLW 989 "$clock_fixes clock pins buffered."

# SLEW AND LOAD
# The resizer cannot place a buffer well on a net that has only extracted
# parasitics, since it has no route for it: in a trial its repair_design and
# hold repair put 115 buffers at the drivers, whose new nets then carried up
# to 0.40 pF, and the extracted result read -2.814 ns where it had read
# -1.208 (runs record, repair after routing). Buffers are therefore placed by
# rule, from the timer's own list of pins over a slew or load limit at any
# corner: a pin that drives gets a buffer beside it that takes its whole net,
# so that the long wire hangs on a strong output; a load pin gets a buffer
# beside it, so that the long wire ends at a buffer input.
# The timer leaves out of its list of violators a pin that is over its limit
# by less than its own tolerance: on the route of commit 47c54a1 an inverter
# output drove 0.30008 pF against its 0.3 pF limit, the repair's report had no
# pin over, and the sign-off load check failed on it (runs record, repair
# rounds and the reset release check). Pins are therefore taken from 95% of
# their limit, as read here: the load limit of each output pin from the
# Liberty files (the library's default where the pin has none; a pin with
# neither has no load limit, as in the SRAM views), and the slew
# limit of the library, the same for every pin. The timer lists every pin over
# a design-wide limit set at 95% of the smallest, and the pin's own limit then
# decides. The design-wide limits are lifted again afterwards, so that the
# timer's other checks keep the Liberty limits.
set ::limit_margin 0.95
proc liberty_load_limits {} {
  set limits [dict create]
  set smallest ""
  foreach file $::env(LIB_FILES) {
    set stream [open $file]
    set default ""
    set cell ""
    set pin ""
    set output 0
    set limit ""
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set default $value
      } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set output 0
        set limit ""
      } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
        set output 1
        if {$default ne ""} { dict set limits $cell/$pin $default }
      } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        if {$output} { dict set limits $cell/$pin $limit }
      }
    }
    close $stream
  }
  if {![dict size $limits]} { utl::error FLW 968 "No load limits in $::env(LIB_FILES)." }
  dict for {key limit} $limits {
    if {$smallest eq "" || $limit < $smallest} { set smallest $limit }
  }
  return [list $limits $smallest]
}
lassign [liberty_load_limits] ::load_limits ::smallest_load_limit
set ::slew_limit 2.5074
proc limit_report {check} {
  set file [file join $::env(OBJECTS_DIR) eco_limits_$check.rpt]
  report_check_types -$check -violators -digits 5 > $file
  set stream [open $file]
  set rows {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin limit value]} {
      lappend rows [list $pin $value]
    }
  }
  close $stream
  return $rows
}
proc limit_violations {} {
  set pins {}
  set_max_transition [expr {$::limit_margin * $::slew_limit}] [current_design]
  foreach row [limit_report max_slew] { lappend pins [lindex $row 0] }
  set_max_capacitance [expr {$::limit_margin * $::smallest_load_limit}] [current_design]
  set near 0
  foreach row [limit_report max_capacitance] {
    lassign $row name load
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set key [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]/[get_property $pin lib_pin_name]
    if {![dict exists $::load_limits $key]} continue
    set limit [dict get $::load_limits $key]
    if {$load > $::limit_margin * $limit} {
      lappend pins $name
      if {$load <= $limit} { incr near }
    }
  }
  set_max_transition 1000 [current_design]
  set_max_capacitance 1000 [current_design]
  utl::info FLW 967 "$near pins within 5% of their load limit taken with those over it."
  return [lsort -unique $pins]
}

# The middle of the pin's own shapes, so that a buffer for an SRAM pin goes
# beside that pin and not to the middle of the SRAM.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# A buffer that cannot go in is reported and left out; on the routed
# database of the floorplan with cut rows, insert_buffer once returned
# TCL_CONTINUE from inside, which stopped the stage.
proc eco_insert {args} {
  set code [catch {insert_buffer {*}$args} message]
  if {$code != 0} {
    utl::warn FLW 994 "insert_buffer $args: code $code, $message"
    incr ::eco_insert_failures
    return 0
  }
  return 1
}
set ::eco_insert_failures 0

proc on_clock_net {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_clock]} { return 1 }
  }
  return 0
}

# Weak drivers on failing setup paths: an output with over 0.4 ns of slew at
# the slow corner on one of the 300 worst failing endpoints' paths. In the
# trial route the worst path spent 2.8 ns in three single-drive gates
# (a221oi_1, o21ai_1) that drove 0.04 to 0.07 pF of routed wire, and the
# library has no stronger size of them. Each gets a buffer beside it too.
# The bar was 0.6 ns until two rounds left the last failing path behind
# drivers of 0.54 to 0.65 ns; a third round at 0.4 on a copy of that run read
# +0.007 ns where it had read -0.126 (runs record, routed run on the final
# floorplan).
set ::weak [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
    -group_path_count 300 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] < 0.4} continue
    dict set ::weak [get_full_name $pin] 1
  }
}

set ::driver_fixes 0
set ::load_fixes 0
proc fix_limit {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [on_clock_net $net]} { return }
  if {[get_property $pin direction] eq "output"} {
    dict unset ::weak $name
    if {[eco_insert -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -location [pin_location $pin] \
      -buffer_name eco_drive_$::driver_fixes -net_name eco_drive_net_$::driver_fixes]} { incr ::driver_fixes }
  } else {
    if {[eco_insert -buffer_cell sg13g2_buf_4 -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_load_$::load_fixes -net_name eco_load_net_$::load_fixes]} { incr ::load_fixes }
  }
}
foreach name [limit_violations] {
  set code [catch {fix_limit $name} message]
  if {$code != 0 && $code != 2} {
    utl::warn FLW 996 "Limit fix at $name: code $code, $message, $::errorInfo"
  }
}
utl::info FLW 990 "Slew and load: $::driver_fixes buffers at drivers, $::load_fixes at loads."
set weak_fixes 0
foreach name [dict keys $::weak] {
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [on_clock_net $net]} continue
  if {[eco_insert -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -location [pin_location $pin] \
    -buffer_name eco_weak_$weak_fixes -net_name eco_weak_net_$weak_fixes]} { incr weak_fixes }
}
utl::info FLW 993 "Setup: $weak_fixes buffers after weak drivers."

# HOLD
# A hold miss gets a delay cell beside its endpoint, for the same reason; at
# an output port the delay goes before the port's output buffer. The cell is
# the smallest of the kit's three delay gates that covers the miss at its
# corner, and a smaller one where setup at the slow corner would not take it;
# an endpoint that cannot take even the smallest is left. One round with only
# the smallest gate left shift output hold on hrdata at -0.090 ns, from
# -0.189 (runs record, repair after routing). The delays are the Liberty
# tables' at a light load, and the setup costs those at the slow corner with
# 0.1 ns to spare.
set delay_cells {
  sg13g2_dlygate4sd1_1 {fast 0.09 slow 0.20 cost 0.40}
  sg13g2_dlygate4sd2_1 {fast 0.13 slow 0.30 cost 0.50}
  sg13g2_dlygate4sd3_1 {fast 0.26 slow 0.60 cost 0.80}
}
set hold_ends [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.03 \
      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $hold_ends $name] || $slack < [lindex [dict get $hold_ends $name] 1]} {
      dict set hold_ends $name [list $corner $slack]
    }
  }
}
set hold_fixes 0
foreach name [lsort [dict keys $hold_ends]] {
  lassign [dict get $hold_ends $name] corner slack
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    set pin [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$pin eq ""} continue
    set pin [lindex [get_pins -quiet -of_objects [$pin instance] -filter "direction==input"] 0]
    if {$pin eq ""} continue
  } else {
    set pin [get_pins $name]
  }
  set setup_path [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0]
  set setup [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
  set need [expr {0.03 - $slack}]
  set chosen ""
  dict for {cell figures} $delay_cells {
    if {$setup < [dict get $figures cost]} break
    set chosen $cell
    if {[dict get $figures $corner] >= $need} break
  }
  if {$chosen eq ""} {
    utl::info FLW 991 "Hold at [get_full_name $pin] left: setup slack [format %.3f $setup] ns."
    continue
  }
  if {[eco_insert -buffer_cell $chosen -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name eco_hold_$hold_fixes -net_name eco_hold_net_$hold_fixes]} { incr hold_fixes }
}
utl::info FLW 992 "Hold: $hold_fixes delay cells."

# RESET RELEASE
# rst_env_n and rst_pri_n reach the first registers of their synchronizers
# at the asynchronous pins. The flow constraints bound those paths by a
# period with no hold check (constraints/resets.tcl), but in shift the
# tester releases them on tck, strobed like every input (constraints/shift.sdc),
# and sign-off times removal there. After the long-branch repeaters of the
# clock tree, the clk_pri synchronizer's clock came 0.22 ns after the
# strobe's register, and removal in shift missed by up to 0.082 ns at the
# fast corner (runs record, routed run on the final floorplan). Given to every
# path from the reset ports, the check asked for 1,029 delay cells on the
# test-mode bypass paths in a trial (same record), so it is made here only
# at the asynchronous pins that a reset port drives through buffers alone.
# Removal is a hold check: a miss gets a delay cell by the rule above.
# The paths are found to each pin and kept where they start at the port on
# tck: asked for from the port, with the strobe's reference pin behind the
# clock muxes, the timer had not answered after 20 minutes in a trial.
proc reset_release_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        lappend pins [list $port [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
set reset_ports [get_ports {rst_env_n rst_pri_n}]
unset_path_exceptions -hold -from $reset_ports
set_input_delay {*}$strobe -min 0.0 -add_delay $reset_ports
set release_fixes 0
foreach item [concat [reset_release_pins rst_env_n] [reset_release_pins rst_pri_n]] {
  lassign $item port name
  set pin [get_pins $name]
  set worst ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $pin \
        -endpoint_path_count 10 -group_path_count 10] {
      if {[get_full_name [get_property $path startpoint]] ne $port} continue
      if {[get_full_name [get_property $path startpoint_clock]] ne "tck"} continue
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $corner $slack] }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 969 "Reset release at $name: no removal path from $port on tck."
  }
  lassign $worst corner slack
  utl::info FLW 970 "Reset release at $name: removal slack [format %.3f $slack] ns in shift ($corner)."
  if {$slack >= 0.03} continue
  set setup_path [lindex [find_timing_paths -path_delay max -corner slow -through $pin] 0]
  set setup [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
  set need [expr {0.03 - $slack}]
  set chosen ""
  dict for {cell figures} $delay_cells {
    if {$setup < [dict get $figures cost]} break
    set chosen $cell
    if {[dict get $figures $corner] >= $need} break
  }
  if {$chosen eq ""} {
    utl::info FLW 991 "Hold at $name left: setup slack [format %.3f $setup] ns."
    continue
  }
  if {[eco_insert -buffer_cell $chosen -load_pins [list $pin] -location [pin_location $pin] \
    -buffer_name eco_release_$release_fixes -net_name eco_release_net_$release_fixes]} { incr release_fixes }
}
set_false_path -hold -from $reset_ports
utl::info FLW 999 "Reset release: $release_fixes delay cells."
utl::info FLW 995 "$::eco_insert_failures buffers could not go in."

# SETUP
# Setup is repaired by sizing and pin swaps, which keep every wire.
repair_timing -setup -setup_margin 0.0 -repair_tns 50 -skip_buffering -skip_gate_cloning \
  -match_cell_footprint -verbose
