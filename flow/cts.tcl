# CLOCK CONTROLLERS
# Each controller is moved to the middle of its domain, where the tree builder
# puts the root of the register tree, and held there. Left to the placer and
# the tree builder, its gate and mux stood 1 mm apart, and the weak kit cells
# took over 2 ns to drive the wires between them. The raw clock is carried
# from the pin to the controller by a chain of repeaters.
set controllers {
  clk_env u_clk.u_occ_env
  clk_pri u_clk.u_occ_pri
}
set repeater_master sg13g2_buf_16
set repeater_spacing_um 600.0

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {clock prefix} $controllers {
  set gate [$block findInst $prefix.u_gate.u_cell]
  set mux [$block findInst $prefix.u_mux.u_cell]
  if {$gate eq "NULL" || $mux eq "NULL"} {
    utl::error FLW 971 "Clock controller $prefix has no gate or mux cell."
  }

  # Middle of the sinks on the controller output, before the tree exists.
  set x_low ""
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    if {$x_low eq ""} {
      lassign [list $x $x $y $y] x_low x_high y_low y_high
    }
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set target_x [expr {($x_low + $x_high) / 2}]
  set target_y [expr {($y_low + $y_high) / 2}]

  # The controller cells and its pulse generator registers go to the middle.
  # The mux takes the stronger size.
  $mux swapMaster [$db findMaster sg13g2_mux2_2]
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] != 0} continue
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
  }

  # A buffer beside the mux drives the tree, since the mux is too weak for the
  # wire to the root of the register tree.
  set root_net [[$mux findITerm X] getNet]
  set driver [odb::dbInst_create $block [$db findMaster $repeater_master] "${clock}_root_buffer"]
  $driver setLocation $target_x $target_y
  $driver setPlacementStatus PLACED
  [$mux findITerm X] disconnect
  set mux_net [odb::dbNet_create $block "${clock}_mux_out"]
  [$mux findITerm X] connect $mux_net
  [$driver findITerm A] connect $mux_net
  [$driver findITerm X] connect $root_net

  # REPEATERS
  # One at the pin, inside the core, and then one every 600 um or less along
  # the straight line to the controller. The last takes every load of the pin.
  set pin_net [[$block findBTerm $clock] getNet]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set length [expr {double(abs($target_x - $pin_x) + abs($target_y - $pin_y)) / $micron}]
  set count [expr {max(1, int(ceil($length / $repeater_spacing_um)))}]
  set loads {}
  foreach iterm [$pin_net getITerms] { lappend loads $iterm }

  set previous $pin_net
  for {set index 0} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] "${clock}_repeater_$index"]
    set fraction [expr {double($index) / $count}]
    $repeater setLocation [expr {round($pin_x + $fraction * ($target_x - $pin_x))}] \
      [expr {round($pin_y + $fraction * ($target_y - $pin_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${clock}_trunk_$index"]
    [$repeater findITerm X] connect $previous
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  utl::info FLW 972 [format "%s controller at (%.1f, %.1f) um, %d repeaters over %.0f um from the pin." \
    $clock [expr {double($target_x) / $micron}] [expr {double($target_y) / $micron}] $count $length]
}

global_connect
detailed_placement
check_placement -verbose

# The tree builder otherwise moves each mux toward the macro branch of its tree.
foreach {clock prefix} $controllers {
  foreach name [list $prefix.u_gate.u_cell $prefix.u_mux.u_cell ${clock}_root_buffer] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# SRAM CLOCK PINS
# The SRAMs come off their clock nets here and are hung on the register trees
# once these are built, because the tree builder gives them a short macro tree
# that clocked them 0.8 ns ahead of their registers.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match ?_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREE ROOTS
# Trees start at the controller and hclk mux outputs, below each functional
# clock gate, and on tck, which feeds the three muxes. The raw functional
# clocks get no tree, because the repeaters already carry them and the tree
# builder would add two levels for the gate alone. A list replaces every
# stock setting, so the clustering and spacing are repeated here.
set roots {}
foreach {clock prefix} $controllers {
  lappend roots [[[$block findInst ${clock}_root_buffer] findITerm X] getNet]
}
lappend roots [[[$block findInst u_clk.u_hclk_mux.u_cell] findITerm X] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend roots [[$inst findITerm GCLK] getNet] }
}
lappend roots [[$block findBTerm tck] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join [lmap net $roots {$net getName}]]]
