set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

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
set index 0
foreach group $groups {
  lassign $group clock seed_x seed_y members
  lassign [dict get $::controller_points $clock] source_x source_y trunk_net
  set sum_x 0
  set sum_y 0
  foreach pin $members {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set last [repeater_chain $trunk_net $source_x $source_y $x $y "${clock}_gates_$index" 1]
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
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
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
    $buffer setLocation $pin_x $y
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

# PORT BUDGETS
# The SDC is read again against the built tree, so that every port delay counts
# from the mean clock arrival of its registers at each corner. The flow has
# unset SDC_FILE by this stage, so the path comes in PDW_FLOW_SDC.
set ::clock_tree_built 1
source $::env(PDW_FLOW_SDC)
set_propagated_clock [all_clocks]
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
