set block [ord::get_db_block]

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

# LONG CLOCK WIRES
# The tree builder leaves its lowest branch buffers near the middle of the
# logic. On the routed design of the earlier run, branch buffers fed the leaf
# buffers of the SRAM channels over 300 to 800 um of wire, with 0.53 to
# 0.68 ns of slew at the leaf inputs and about 0.5 ns of delay beyond that of
# a short branch; these were the latest clk_pri sinks (runs record, clock
# trees). The leaf buffers and registers on a tree buffer that lie over
# 250 um from it are grouped by place, and each group is driven by a buffer
# of the same size half way between the tree buffer and the group.
set far_um 250.0
set group_um 200.0
set micron [$block getDbUnitsPerMicron]
set drivers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { lappend drivers $inst }
}
set repeated 0
foreach inst $drivers {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  lassign [$output getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    # Branch buffers of the upper levels stand apart by design.
    set load_name [[$iterm getInst] getName]
    if {[string match clkbuf_* $load_name] && ![string match clkbuf_leaf_* $load_name]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_um * $micron} {
      lappend far [list $x $y $iterm]
    }
  }
  if {![llength $far]} continue
  set groups {}
  foreach load [lsort -integer -index 0 $far] {
    lassign $load x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_um * $micron} {
        lset groups $index end+1 $load
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $load] }
  }
  foreach members $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    set x [expr {($driver_x + $sum_x / $count) / 2}]
    set y [expr {($driver_y + $sum_y / $count) / 2}]
    set repeater [odb::dbInst_create $block [$inst getMaster] "clkbuf_far_$repeated"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block "clknet_far_$repeated"]
    $far_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $far_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $far_net
    }
    incr repeated
  }
}
utl::info FLW 979 "Placed $repeated repeaters on clock branches over $far_um um long."

# SRAM CLOCKS
# Each SRAM clock pin joins the nearest leaf net of its domain's register tree
# that has room under the fanout limit, so that it is clocked like the
# registers beside it. Where that leaf is over 150 um away (a history SRAM's
# clock pin was hung 370 um from its leaf, with 0.66 ns of slew at the slow
# corner), the pin gets a buffer of its own beside it, fed from the net that
# feeds the nearest leaf buffer, at the same level as the leaves.
set direct_um 150.0
proc leaf_of {name root_name} {
  return [expr {[string match "clkbuf_leaf_*_$root_name" $name] || [string match "clkbuf_leaf_*_${root_name}_regs" $name]}]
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
    if {![leaf_of [$leaf getName] $root_name]} continue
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
