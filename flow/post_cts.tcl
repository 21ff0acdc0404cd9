set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM CHANNELS
# A channel between two facing SRAMs opens only to the west, so a wire from
# outside to a point in it runs round through the mouth. On the route of
# 1c15980 the last repeater of the snapshot gate's feed stood 410 um from the
# gate, below history SRAM 0, and its net was routed over 1,424 um; the
# history SRAMs' clock buffers were fed over 1,472 um the same way. Clock wires
# to a point in a channel are laid out through its mouth, 60 um west of the
# channel: with the mouth 15 um out, the chain's wire ran along the SRAM's
# west edge, and its 476 um took 0.38 ns with 0.35 ns of slew at the trial
# global route (run of this change with the mouth at 15 um).
proc channel_at {x y} {
  set edge [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach channel $::sram_channels {
    lassign $channel x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low - $edge && $y <= $y_high + $edge} { return $channel }
  }
  return ""
}
proc mouth_of {channel {clearance_um 60}} {
  lassign $channel x_low y_low x_high y_high
  return [list [expr {$x_low - $clearance_um * [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {($y_low + $y_high) / 2}]]
}
# Manhattan length between two points, through the mouth of each channel
# that holds only one of them.
proc route_length {x1 y1 x2 y2} {
  set first [channel_at $x1 $y1]
  set second [channel_at $x2 $y2]
  if {$first eq $second} { return [expr {abs($x1 - $x2) + abs($y1 - $y2)}] }
  set length 0
  if {$first ne ""} {
    lassign [mouth_of $first] mouth_x mouth_y
    set length [expr {abs($x1 - $mouth_x) + abs($y1 - $mouth_y)}]
    lassign [list $mouth_x $mouth_y] x1 y1
  }
  if {$second ne ""} {
    lassign [mouth_of $second] mouth_x mouth_y
    set length [expr {$length + abs($x2 - $mouth_x) + abs($y2 - $mouth_y)}]
    lassign [list $mouth_x $mouth_y] x2 y2
  }
  return [expr {$length + abs($x1 - $x2) + abs($y1 - $y2)}]
}
# A repeater chain as in the tree stage, with a repeater at the mouth of the
# target's channel when the source lies outside it.
proc channel_chain {net from_x from_y to_x to_y prefix} {
  set channel [channel_at $to_x $to_y]
  if {$channel eq "" || [channel_at $from_x $from_y] eq $channel} {
    return [repeater_chain $net $from_x $from_y $to_x $to_y $prefix 1]
  }
  lassign [mouth_of $channel] mouth_x mouth_y
  set net [repeater_chain $net $from_x $from_y $mouth_x $mouth_y $prefix 1]
  return [repeater_chain $net $mouth_x $mouth_y $to_x $to_y "${prefix}_channel" 0]
}

# CLOCK GATES
# Each group of nearby clock gates, eight at most, is fed over repeaters from
# its controller, the last of them driving the gates' clock pins.
set group_um 200.0
set groups {}
foreach entry $::gate_clock_pins {
  lassign $entry name clock
  set pin [[$block findInst $name] findITerm CLK]
  lassign [$pin getAvgXY] found x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_clock seed_x seed_y members
    if {$group_clock eq $clock && [llength $members] < 8 &&
        abs($x - $seed_x) + abs($y - $seed_y) <= $group_um * $micron} {
      lset groups $index 3 [concat $members [list $pin]]
      set placed 1
      break
    }
  }
  if {!$placed} { lappend groups [list $clock $x $y [list $pin]] }
}
# Each group's chain starts at a buffer of its own beside the clock mux. From
# the shared trunk buffer, whose net also runs to every channel, the first
# repeater of the snapshot gate's chain was reached 0.31 ns after the trunk
# buffer (trial global route).
set index 0
foreach group $groups {
  lassign $group clock seed_x seed_y members
  lassign [dict get $::controller_points $clock] source_x source_y trunk_net
  set source [odb::dbInst_create $block [[ord::get_db] findMaster $::repeater_master] "${clock}_gates_${index}_source"]
  $source setLocation $source_x $source_y
  $source setPlacementStatus PLACED
  [$source findITerm A] connect [$block findNet "${clock}_mux_out"]
  set trunk_net [odb::dbNet_create $block "${clock}_gates_${index}_start"]
  $trunk_net setSigType CLOCK
  [$source findITerm X] connect $trunk_net
  set sum_x 0
  set sum_y 0
  foreach pin $members {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set last [channel_chain $trunk_net $source_x $source_y $x $y "${clock}_gates_$index"]
  foreach pin $members { $pin connect $last }
  utl::info FLW 1301 [format "%d clock gates at (%.1f, %.1f) um fed from the %s controller." \
    [llength $members] [expr {double($x) / $micron}] [expr {double($y) / $micron}] $clock]
  incr index
}
# The tree builder has moved each gate to the middle of its registers, up to
# 460 um from the logic that drives its enable. Timing repair left such a
# wire on a nor2_1 (1.06 ns of slew, -0.17 ns at the stream FIFO gates), so a
# buffer beside the driver takes it.
set enable_um 150.0
set enable_buffers 0
foreach entry $::gate_clock_pins {
  set pin [[$block findInst [lindex $entry 0]] findITerm GATE]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$pin getAvgXY] found x y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $enable_um * $micron} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "clock_enable_buffer_$enable_buffers"]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set enable_net [odb::dbNet_create $block "clock_enable_$enable_buffers"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $enable_net
  $pin disconnect
  $pin connect $enable_net
  incr enable_buffers
}
utl::info FLW 1302 "Buffered the enables of $enable_buffers clock gates."

foreach clock [dict keys $::controller_points] {
  set trunk_net [lindex [dict get $::controller_points $clock] 2]
  if {[llength [$trunk_net getITerms]] > 1} continue
  odb::dbInst_destroy [$block findInst ${clock}_trunk_buffer]
  odb::dbNet_destroy $trunk_net
}
global_connect
detailed_placement

# CLOCK FANOUT
# The tree builder drives every leaf of a compact gated tree from its root
# (32 on the history snapshot gate). Such loads are split into groups of 8
# along x, each behind a buffer of the same size.
set fanout_limit 8
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
  }
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_${split}_$group"]
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "clknet_split_${split}_$group"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $group_net
    }
  }
  incr split
}
utl::info FLW 978 "Split $split clock nets over the fanout limit."
global_connect
detailed_placement

# SRAM CLOCKS
# Each SRAM clock pin joins the nearest leaf net of its domain's register tree
# that has room under the fanout limit, so that it is clocked like the
# registers beside it. Where that leaf is over 150 um away (a history SRAM's
# clock pin was hung 370 um from its leaf, with 0.66 ns of slew at the slow
# corner), the pin gets a buffer of its own beside it, fed from the net that
# feeds the nearest leaf buffer, at the same level as the leaves.
set direct_um 150.0
proc leaf_of {inst root_name} {
  set name [$inst getName]
  if {![string match "clkbuf_*_$root_name" $name] && ![string match "clkbuf_*_${root_name}_regs" $name]} {
    return 0
  }
  set registers 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match clkbuf_* [[$iterm getInst] getName]]} { return 0 }
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
  }
  return [expr {$registers > 0}]
}
set hung 0
set own 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set with_room ""
  set fed ""
  foreach leaf [$block getInsts] {
    if {![leaf_of $leaf $root_name]} continue
    lassign [$leaf getLocation] x y
    set distance [route_length $x $y $pin_x $pin_y]
    set net [[$leaf findITerm X] getNet]
    if {[llength [$net getITerms]] <= $fanout_limit && ($with_room eq "" || $distance < $with_room_distance)} {
      set with_room $net
      set with_room_distance $distance
    }
    set feed [[$leaf findITerm A] getNet]
    if {[llength [$feed getITerms]] <= $fanout_limit && ($fed eq "" || $distance < $fed_distance)} {
      set fed $leaf
      set fed_distance $distance
    }
  }
  if {$with_room ne "" && ($with_room_distance <= $direct_um * $micron || $fed eq "")} {
    $pin connect $with_room
    utl::info FLW 983 [format "%s/%s on a leaf %.0f um away." $inst_name $pin_name [expr {double($with_room_distance) / $micron}]]
    incr hung
  } elseif {$fed ne ""} {
    set buffer [odb::dbInst_create $block [$fed getMaster] "clkbuf_sram_$own"]
    set box [[$block findInst $inst_name] getBBox]
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - 10 * $micron}]
    } else {
      set y [expr {[$box yMax] + 5 * $micron}]
    }
    set x $pin_x
    # A pin in a channel whose leaf is outside it gets its buffer at the
    # channel's mouth, so that the feed net stays short and the buffer drives
    # the wire along the channel.
    set channel [channel_at $pin_x $pin_y]
    lassign [$fed getLocation] fed_x fed_y
    if {$channel ne "" && [channel_at $fed_x $fed_y] ne $channel} {
      lassign [mouth_of $channel] x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "clknet_sram_$own"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$fed findITerm A] getNet]
    [$buffer findITerm X] connect $sram_net
    $pin connect $sram_net
    utl::info FLW 984 [format "%s/%s on a buffer of its own beside a leaf %.0f um away." $inst_name $pin_name [expr {double($fed_distance) / $micron}]]
    incr own
  } else {
    utl::error FLW 976 "No leaf of the $root_name tree can take the clock of $inst_name/$pin_name."
  }
}
utl::info FLW 977 "Hung $hung SRAM clock pins on leaf nets of the register trees and gave $own a buffer of their own."
global_connect
detailed_placement

# SCAN INPUT BUFFERS
# The chain stitching joins each scan input straight to the first flop of its
# chain. Hold repair put delay cells in front of some, but on the repaired
# route of commit 06d6b63 sign-off found scan_in[7] meeting a flop with no
# buffer between (port_buffers). Each scan input that reaches anything but a
# buffer gets one inside the core, beside its pin.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $micron), [$core xMax] - 5 * $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $micron), [$core yMax] - 5 * $micron)}]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$port_buffers"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block "scan_in_buffered_$port_buffers"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  incr port_buffers
}
utl::info FLW 998 "Buffered $port_buffers scan inputs."
global_connect
detailed_placement

# CLOCK BALANCE
# The tree is measured on a trial global route with the calibrated layer and
# via values. Placement estimates read the branches of the tree of 1c15980
# 0.15 to 0.50 ns late, by branch, and missed the detours round the SRAMs;
# the global route of the same tree read each branch within 0.08 ns of
# sign-off's extraction of its final route (runs record, clock tree at its
# cause). In the functional mode at the slow corner, every leaf buffer whose
# earliest sink arrives more than the skew goal before the domain's latest
# sink gets a buffer in front of it, as long as its latest sink stays within
# the domain's latest; the route is brought up to date and the tree measured
# again, for a few rounds. The late side is set by the structure (the gated
# snapshot tree at the far end of the history channel), not here.
set ::balance_goal_ns 0.45
set ::balance_margin_ns 0.02
set ::balance_rounds 5
set balance_master [[ord::get_db] findMaster sg13g2_buf_8]
set balance_domains {
  clk_env u_clk.u_occ_env.u_mux.u_cell
  clk_pri u_clk.u_occ_pri.u_mux.u_cell
}

proc balance_tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return X }
  if {[string match sg13g2_inv_* $master]} { return Y }
  if {[string match sg13g2_*lgcp_* $master]} { return GCLK }
  return ""
}

# Every sink of a domain with its arrival, grouped by the cell that drives it:
# a dict from driver name to a list of arrivals.
proc balance_leaves {mux_name} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set nets [list [[[$block findInst $mux_name] findITerm X] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[[$inst getMaster] isBlock] ? "" : [balance_tree_output $inst]}]
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} { lappend nets $next }
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e10} {
        utl::error FLW 1480 "No clock arrival at $name."
      }
      dict lappend leaves $driver $arrival
    }
  }
  return $leaves
}

proc balance_report {label} {
  foreach {clock mux_name} $::balance_domains_ref {
    set all {}
    dict for {driver values} [balance_leaves $mux_name] { lappend all {*}$values }
    set all [lsort -real $all]
    set ends {}
    dict for {driver values} [balance_leaves $mux_name] {
      lappend ends [list $driver [tcl::mathfunc::max {*}$values]]
    }
    set ends [lsort -real -index 1 $ends]
    utl::info FLW 1484 [format "%s %s: latest leaves %s" $label $clock \
      [join [lmap entry [lrange $ends end-2 end] {format "%s %.3f" {*}$entry}] ", "]]
    utl::info FLW 1481 [format "%s %s: %d sinks, earliest %.3f ns, latest %.3f ns, skew %.3f ns." \
      $label $clock [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  }
}
set ::balance_domains_ref $balance_domains

source flow/global_route.tcl
global_route -congestion_iterations 30 -allow_congestion
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Arrivals are read without the OCV derate, as the clock report reads them;
# the SDC is read again below (port budgets) and brings it back.
unset_timing_derate
estimate_parasitics -global_routing
balance_report "Tree as built (trial global route, slow corner, func)"

set balance_count 0
set balance_latest [dict create]
for {set round 1} {$round <= $::balance_rounds} {incr round} {
  set chosen {}
  foreach {clock mux_name} $balance_domains {
    set leaves [balance_leaves $mux_name]
    # The latest sink of the tree as built bounds every round.
    if {![dict exists $balance_latest $clock]} {
      set latest 0.0
      dict for {driver values} $leaves {
        foreach value $values { set latest [expr {max($latest, $value)}] }
      }
      dict set balance_latest $clock $latest
    }
    set latest [dict get $balance_latest $clock]
    set floor [expr {$latest - $::balance_goal_ns}]
    dict for {driver values} $leaves {
      set values [lsort -real $values]
      if {[lindex $values 0] >= $floor - $::balance_margin_ns} continue
      if {[lindex $values end] > $latest - 0.06} continue
      set inst [$block findInst $driver]
      if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      lappend chosen $inst
    }
  }
  utl::info FLW 1482 "Clock balance round $round: [llength $chosen] leaf buffers get a buffer in front."
  if {![llength $chosen]} break
  global_route -start_incremental
  foreach leaf $chosen {
    set input [$leaf findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $balance_master "clock_balance_$balance_count"]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set balance_net [odb::dbNet_create $block "clock_balance_net_$balance_count"]
    $balance_net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $balance_net
    $input connect $balance_net
    incr balance_count
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
balance_report "Tree after balance (trial global route, slow corner, func)"
utl::info FLW 1483 "Clock balance added $balance_count buffers."
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# PORT BUDGETS
# The SDC is read again against the built tree, so that every port delay counts
# from the mean clock arrival of its registers at each corner. The flow has
# unset SDC_FILE by this stage, so the path comes in PDW_FLOW_SDC.
set ::clock_tree_built 1
source $::env(PDW_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# WEAK DRIVERS ON LONG NETS
# Some kit cells come in one size only (o21ai, xnor2, xor2, nand3, nand4,
# a22oi, a221oi, mux4 and others), so timing repair can only buffer their
# loads, and at the global route of 8a77a45 it left two of them on long wires:
# an o21ai_1 of the queue's next-descriptor mux at 1.30 ns and an xnor2_1 of
# the hold time's interval at 1.88 ns, the two worst clk_pri paths. Every
# signal net driven by such a cell and spanning more than the length below
# gets a buffer beside its driver, which then drives only that buffer. Timing
# repair may still resize or remove these buffers.
set weak_span_um 200.0
set weak_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> base size]} { dict lappend sizes $base $size }
  }
}
set weak_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
  set master_name [[[$driver getInst] getMaster] getName]
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master_name -> base size]} continue
  if {[string match sg13g2_*lgcp* $master_name] || [string match sg13g2_buf_* $master_name]} continue
  if {[llength [dict get $sizes $base]] > 1} continue
  lassign [$driver getAvgXY] found x_low y_low
  lassign [list $x_low $y_low] x_high y_high
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  if {($x_high - $x_low) + ($y_high - $y_low) <= $weak_span_um * $micron} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set buffer [odb::dbInst_create $block $weak_buffer_master "weak_driver_buffer_$weak_buffers"]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block "weak_driver_net_$weak_buffers"]
  $driver disconnect
  $driver connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  incr weak_buffers
}
utl::info FLW 1496 "Buffered $weak_buffers long nets of single-size drivers."
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Slew and load are repaired first. Clock gates sit near the roots of their
# trees, and after the tree one stream FIFO gate was fed by a 0.1 pF wire from
# a nor4_1, 2.6 ns of slew over the kit's 2.5 ns limit and 1 ns of setup loss.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set timing_table_file $::env(REPORTS_DIR)/4_timing_by_clock.txt
source flow/timing_table.tcl
