# GATED TREES
# Sourced by flow/eco.tcl. On the route of cbe8b03 the 128 history snapshot
# registers behind their clock gate were the latest clk_pri sinks, 2.728 ns
# from the pin at the slow corner in func and capture against the 2.7 ns
# limit (make clock-report). On the clock path of one of them (final
# extraction, no derate), the feed from the clock mux to the gate took
# 0.838 ns: a buffer beside the mux, a repeater 434 um north, and from there
# to the last repeater, 60 um west of the channel's mouth, a net routed round
# the full Metal4 west of history SRAM 0 (its wire west to x = 263 um and
# back, 0.293 pF), whose wire took 0.174 ns and left 0.36 ns of slew at the
# last repeater. An incremental global route of that net alone kept its detour
# (runs record, design repairs in layout). Below the gate, sg13g2_buf_16
# cells in three levels (one beside the gate driving eight, each driving four
# leaves of four registers) took 0.507 ns.
#
# A gated tree whose latest buffer output arrives after gated_late_ns, read as
# the clock report reads it (func, no derate), is changed in two ways:
# - a net of the buffer chain that feeds the gate, up to the first driver
#   that is not a buffer, whose routed wire reaches more than
#   gated_detour_um beyond the box of its pins has its driving buffer moved to
#   the corner of the wire's box that lies outside the pins' box nearest the
#   driver, so that the chain's two wires there each run one way round the
#   obstacle and the long one is split where it turned: on that route the
#   driver of the detour stood 434 um from the chain's first buffer and
#   drove about 1,370 um of wire;
# - the tree below the gate is built again: the sinks in groups of at most
#   eight by halving their bounding box along its longer side, each group
#   behind a sg13g2_buf_8 at its centre (eight register clock inputs and a
#   short wire need no more), and these in groups of at most eight, each
#   behind a sg13g2_buf_16 beside the gate. The gate has one size
#   (sg13g2_slgcp_1, about 4.9 ns/pF at the slow corner against 0.31 for a
#   sg13g2_buf_16), so it drives two such buffers at most, beside it; a
#   tree with more sinks keeps its buffers.
# Trials on that route with earlier forms of this section, each read on the
# extraction after the first round (runs record, design repairs in layout),
# against 2.659 ns with both changes as above: the tree built so alone brought
# the registers' clock to 2.709 ns; with the gate moved beside the last
# repeater instead and one buffer beside it driving two at the centres of
# the leaves' halves, 2.756 ns, since the slew from the detour, not the
# 0.099 pF that the repeater drove, set that repeater's delay; with the tree
# built so and the feed nets at twice the least width, 2.856 ns, since the
# extracted resistance of those nets doubled (2,565 against 1,232 ohm on the
# detour) where it should have halved.
# A tree that was built again in an earlier round is left.
set gated_late_ns 2.65
set micron [$block getDbUnitsPerMicron]
set gated_fanout 8
set gated_leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set gated_upper_master [[ord::get_db] findMaster sg13g2_buf_16]
set gated_upper_most 2
set gated_detour_um 100
set ::gated_rebuilt 0

proc gated_is_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# Every buffer below a net with its level (1 for the first), and every other
# input pin as a sink.
proc gated_walk {net level buffers_name sinks_name} {
  upvar $buffers_name buffers
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[gated_is_buffer $inst]} {
      lappend buffers [list $inst $level]
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { gated_walk $output [expr {$level + 1}] buffers sinks }
    } else {
      lappend sinks $iterm
    }
  }
}

# Items {x y object} in groups of at most size, by halving the bounding box
# along its longer side; the first half takes whole groups.
proc gated_split {items size} {
  set count [expr {int(ceil([llength $items] / double($size)))}]
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {int(ceil($count / 2.0)) * $size}]
  return [concat [gated_split [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [gated_split [lrange $sorted $first end] $size]]
}

proc gated_center {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# A cell and its output net under names that no earlier round has used.
proc gated_new {master prefix location input} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "clkbuf_${prefix}_$index"] ne "NULL" || [$block findNet "clknet_${prefix}_$index"] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master "clkbuf_${prefix}_$index"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "clknet_${prefix}_$index"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

unset_timing_derate
set_case_analysis 0 [get_ports {test_mode scan_en}]
set gated_plans {}
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} continue
  set top [[$gate findITerm GCLK] getNet]
  if {$top eq "NULL"} continue
  set buffers {}
  set sinks {}
  gated_walk $top 1 buffers sinks
  if {![llength $buffers] || ![llength $sinks]} continue
  set levels [tcl::mathfunc::max {*}[lmap entry $buffers {lindex $entry 1}]]
  # Tree buffers carry plain names; some register names hold brackets, which
  # get_pins would read as a pattern.
  set latest 0.0
  foreach entry $buffers {
    set pin [get_pins -quiet "[[lindex $entry 0] getName]/X"]
    if {![llength $pin]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10} { set latest [expr {max($latest, $arrival)}] }
  }
  if {$latest <= $gated_late_ns} continue
  if {[llength [lsearch -all -inline -not -glob [lmap entry $buffers {[lindex $entry 0] getName}] clkbuf_gated_*]] == 0} {
    utl::info FLW 1522 [format "Gated tree under %s: %d sinks, latest %.3f ns, built again in an earlier round, left." \
      [$gate getName] [llength $sinks] $latest]
    continue
  }
  set leaves [expr {int(ceil([llength $sinks] / double($gated_fanout)))}]
  if {int(ceil($leaves / double($gated_fanout))) > $gated_upper_most} {
    utl::info FLW 1521 [format "Gated tree under %s: %d sinks, latest %.3f ns, left (over %d sinks)." \
      [$gate getName] [llength $sinks] $latest [expr {$gated_upper_most * $gated_fanout * $gated_fanout}]]
    continue
  }
  lappend gated_plans [list $gate $top $buffers $sinks $levels $latest]
}
unset_case_analysis [get_ports {test_mode scan_en}]

# The box of a net's routed wire, from its decoded points.
proc gated_wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set xs {}
  set ys {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

foreach plan $gated_plans {
  lassign $plan gate top buffers sinks levels latest
  # The feed: each net from the gate's clock pin up the buffer chain.
  set feed_nets {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![gated_is_buffer $driver]} break
    lappend feed_nets $net
    set net [[$driver findITerm A] getNet]
  }
  # Detours: the driver moves to the wire box's corner outside the pins' box
  # nearest it. The moved cell's nets are routed again (flow/eco.tcl).
  set moves {}
  set limit [expr {$gated_detour_um * $micron}]
  foreach net $feed_nets {
    set box [gated_wire_box $net]
    if {$box eq ""} continue
    lassign $box wx0 wy0 wx1 wy1
    set px {}
    set py {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend px $x
      lappend py $y
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; set dx $x; set dy $y }
    }
    if {$driver eq "" || [$driver getPlacementStatus] ne "PLACED"} continue
    set px0 [tcl::mathfunc::min {*}$px]
    set px1 [tcl::mathfunc::max {*}$px]
    set py0 [tcl::mathfunc::min {*}$py]
    set py1 [tcl::mathfunc::max {*}$py]
    if {$px0 - $wx0 <= $limit && $wx1 - $px1 <= $limit && $py0 - $wy0 <= $limit && $wy1 - $py1 <= $limit} continue
    set best ""
    foreach corner [list [list $wx0 $wy0] [list $wx0 $wy1] [list $wx1 $wy0] [list $wx1 $wy1]] {
      lassign $corner cx cy
      if {$cx >= $px0 && $cx <= $px1 && $cy >= $py0 && $cy <= $py1} continue
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $cx $cy $distance] }
    }
    if {$best eq ""} continue
    lassign $best cx cy
    $driver setLocation $cx $cy
    lappend moves [format "%s to (%.1f, %.1f) um (wire box %.1f %.1f %.1f %.1f um)" [$driver getName] \
      [expr {double($cx) / $micron}] [expr {double($cy) / $micron}] [expr {double($wx0) / $micron}] \
      [expr {double($wy0) / $micron}] [expr {double($wx1) / $micron}] [expr {double($wy1) / $micron}]]
  }
  set items {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {!$found} {
      set box [[$sink getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $x $y $sink]
  }
  # The old tree goes: sinks off, buffers and their nets removed.
  set old_nets {}
  foreach sink $sinks { $sink disconnect }
  foreach entry $buffers {
    set inst [lindex $entry 0]
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend old_nets $output }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $old_nets] { odb::dbNet_destroy $net }
  set groups [gated_split $items $gated_fanout]
  set leaf_items {}
  foreach group $groups {
    lassign [gated_new $gated_leaf_master gated_leaf [gated_center $group] $top] leaf net
    foreach item $group { [lindex $item 2] connect $net }
    lassign [gated_center $group] x y
    lappend leaf_items [list $x $y $leaf]
  }
  set box [$gate getBBox]
  set parts [gated_split $leaf_items $gated_fanout]
  foreach part $parts {
    lassign [gated_new $gated_upper_master gated_first [list [$box xMax] [$box yMin]] $top] first net
    foreach item $part {
      set input [[lindex $item 2] findITerm A]
      $input disconnect
      $input connect $net
    }
  }
  utl::info FLW 1520 [format "Gated tree under %s: %d sinks, latest %.3f ns, %d buffers in %d levels replaced by %d beside the gate and %d leaves; %d feed nets, drivers moved: %s." \
    [$gate getName] [llength $sinks] $latest [llength $buffers] $levels [llength $parts] [llength $groups] \
    [llength $feed_nets] [expr {[llength $moves] ? [join $moves "; "] : "none"}]]
  incr ::gated_rebuilt
}

# The derates of the constraints come back for what follows.
set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc]
set derates 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_timing_derate } $line]} { eval $line; incr derates }
}
close $stream
if {!$derates} { utl::error FLW 1523 "No derate in 5_1_grt.sdc to set again." }
utl::info FLW 1524 "Gated trees built again: $::gated_rebuilt."
