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

# SRAM CLOCKS
# Each SRAM clock pin joins the nearest leaf net of its domain's register tree
# that has room under the fanout limit, so that it is clocked like the
# registers beside it.
set hung 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [$block getInsts] {
    set name [$leaf getName]
    if {![string match "clkbuf_leaf_*_$root_name" $name] && ![string match "clkbuf_leaf_*_${root_name}_regs" $name]} continue
    set net [[$leaf findITerm X] getNet]
    if {[llength [$net getITerms]] > $fanout_limit} continue
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 976 "No leaf of the $root_name tree can take the clock of $inst_name/$pin_name."
  }
  $pin connect $best
  incr hung
}
utl::info FLW 977 "Hung $hung SRAM clock pins on leaf nets of the register trees."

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
