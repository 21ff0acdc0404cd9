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
set ::repeater_master sg13g2_buf_16
set ::repeater_spacing_um 600.0

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
    [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
}

# Repeaters from a point toward another, the first at the start (or one
# step on, where a buffer already stands there) and then at most the spacing
# apart; returns the net of the last one.
proc repeater_chain {net from_x from_y to_x to_y prefix {first 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::repeater_master]
  set micron [$block getDbUnitsPerMicron]
  set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $micron}]
  set count [expr {max(1, int(ceil($length / $::repeater_spacing_um)))}]
  for {set index $first} {$index < $count} {incr index} {
    set repeater [odb::dbInst_create $block $master "${prefix}_repeater_$index"]
    set fraction [expr {double($index) / $count}]
    $repeater setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_trunk_$index"]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
  }
  return $net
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
  set driver [odb::dbInst_create $block [$db findMaster $::repeater_master] "${clock}_root_buffer"]
  $driver setLocation $target_x $target_y
  $driver setPlacementStatus PLACED
  [$mux findITerm X] disconnect
  set mux_net [odb::dbNet_create $block "${clock}_mux_out"]
  [$mux findITerm X] connect $mux_net
  [$driver findITerm A] connect $mux_net
  [$driver findITerm X] connect $root_net

  # A second buffer beside the mux starts the trunks to the SRAM channels and
  # clock gates, so that the mux drives two loads.
  set trunk [odb::dbInst_create $block [$db findMaster $::repeater_master] "${clock}_trunk_buffer"]
  $trunk setLocation $target_x $target_y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $mux_net
  set trunk_net [odb::dbNet_create $block "${clock}_trunk"]
  $trunk_net setSigType CLOCK
  [$trunk findITerm X] connect $trunk_net

  # REPEATERS
  # One at the pin, inside the core, and then one every 600 um or less along
  # the straight line to the controller. The last takes every load of the pin.
  set pin_net [[$block findBTerm $clock] getNet]
  lassign [pin_point $clock] pin_x pin_y
  set loads [$pin_net getITerms]
  set last [repeater_chain $pin_net $pin_x $pin_y $target_x $target_y $clock]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $last
  }
  set length [expr {double(abs($target_x - $pin_x) + abs($target_y - $pin_y)) / $micron}]
  set count [expr {max(1, int(ceil($length / $::repeater_spacing_um)))}]
  utl::info FLW 972 [format "%s controller at (%.1f, %.1f) um, %d repeaters over %.0f um from the pin." \
    $clock [expr {double($target_x) / $micron}] [expr {double($target_y) / $micron}] $count $length]
  dict set ::controller_points $clock [list $target_x $target_y $trunk_net]
}

# TEST CLOCK
# tck reaches each clock mux over repeaters of its own from the pin. The tree
# builder put one buffer at the middle of the three muxes, 1.3 mm from the
# pin, so tck reached the clk_pri mux 0.29 ns after the functional clock did
# (placement estimate of the tree of cfa8d02).
set tck_net [[$block findBTerm tck] getNet]
lassign [pin_point tck] pin_x pin_y
set index 0
foreach iterm [$tck_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set last [repeater_chain $tck_net $pin_x $pin_y $x $y tck_$index]
  $iterm disconnect
  $iterm connect $last
  incr index
}

# SRAM CHANNELS
# The registers between two facing SRAMs get a tree of their own, rooted at a
# buffer in the channel's west mouth and fed over repeaters from the
# controller. Left in the domain's tree, they were fed from tree buffers in
# the next channel, over about 1,300 um of routed wire through both mouths,
# and were the latest clk_pri sinks on the routes of 38b2405 and 47c54a1.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [list [[$inst getBBox] yMin] $inst] }
}
set srams [lsort -integer -index 0 $srams]
set channels {}
for {set index 1} {$index < [llength $srams]} {incr index} {
  set lower [[lindex $srams [expr {$index - 1}] 1] getBBox]
  set upper [[lindex $srams $index 1] getBBox]
  set height [expr {double([$upper yMin] - [$lower yMax]) / $micron}]
  set x_low [expr {max([$lower xMin], [$upper xMin])}]
  set x_high [expr {min([$lower xMax], [$upper xMax])}]
  if {$height < 40 || $height > 150 || $x_high - $x_low < 200 * $micron} continue
  lappend channels [list $x_low [$lower yMax] $x_high [$upper yMin]]
}
# The hook after the tree routes clock wires to points in a channel through
# its mouth, whether or not the channel has a branch of its own.
set ::sram_channels $channels

set ::branch_roots {}
set ::mouth_buffers {}
foreach {clock prefix} $controllers {
  lassign [dict get $::controller_points $clock] source_x source_y trunk_net
  set root_net [[[$block findInst ${clock}_root_buffer] findITerm X] getNet]
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high
    # The SRAMs' own clock pins lie just inside their outlines, and join the
    # branch only where it has registers.
    set edge [expr {5 * $micron}]
    set members {}
    set registers 0
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$x < $x_low || $x > $x_high || $y < $y_low - $edge || $y > $y_high + $edge} continue
      lappend members $iterm
      if {![[[$iterm getInst] getMaster] isBlock]} { incr registers }
    }
    # The tree builder skips a net with one sink, which would leave the channel's
    # SRAMs no leaf to hang on, so a lone register stays in the domain's tree.
    if {$registers < 2} continue
    set name "[$root_net getName]_channel_[llength $::branch_roots]"
    set mouth_x [expr {$x_low - 15 * $micron}]
    set mouth_y [expr {($y_low + $y_high) / 2}]
    set last [repeater_chain $trunk_net $source_x $source_y $mouth_x $mouth_y $name 1]
    set mouth [odb::dbInst_create $block [$db findMaster $::repeater_master] "${name}_mouth"]
    $mouth setLocation $mouth_x $mouth_y
    $mouth setPlacementStatus PLACED
    lappend ::mouth_buffers $mouth
    [$mouth findITerm A] connect $last
    set branch_net [odb::dbNet_create $block $name]
    $branch_net setSigType CLOCK
    [$mouth findITerm X] connect $branch_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch_net
    }
    lappend ::branch_roots $branch_net
    utl::info FLW 1300 [format "%s: %d sinks in the channel at y %.1f to %.1f um, mouth at (%.1f, %.1f) um." \
      $name [llength $members] [expr {double($y_low) / $micron}] [expr {double($y_high) / $micron}] \
      [expr {double($mouth_x) / $micron}] [expr {double($mouth_y) / $micron}]]
  }
}

global_connect
detailed_placement
check_placement -verbose

# The tree builder otherwise moves each mux toward the macro branch of its
# tree, and each mouth buffer to the middle of its channel.
foreach {clock prefix} $controllers {
  foreach name [list $prefix.u_gate.u_cell $prefix.u_mux.u_cell ${clock}_root_buffer ${clock}_trunk_buffer] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
foreach mouth $::mouth_buffers { $mouth setPlacementStatus FIRM }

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

# CLOCK GATES
# The functional clock gates come off the controller trees too and are fed
# once the tree builder has placed them at the middle of their registers.
# Left on, they formed a macro tree rooted at the middle of all nine gates,
# which took the stream FIFO gates' clock 680 um north and back, and the
# register tree got an extra buffer level at its root.
set ::gate_clock_pins {}
foreach {clock prefix} $controllers {
  set root_net [[[$block findInst ${clock}_root_buffer] findITerm X] getNet]
  foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend ::gate_clock_pins [list [[$iterm getInst] getName] $clock]
    $iterm disconnect
  }
}

# TREE ROOTS
# Trees start at the controller and hclk mux outputs, at each channel mouth
# and below each functional clock gate. The raw functional clocks and tck get
# no tree, because repeaters already carry them and the tree builder would
# add two levels for the gate alone. A list replaces every stock setting, so
# the clustering and spacing are repeated here.
set roots {}
foreach {clock prefix} $controllers {
  lappend roots [[[$block findInst ${clock}_root_buffer] findITerm X] getNet]
}
lappend roots [[[$block findInst u_clk.u_hclk_mux.u_cell] findITerm X] getNet]
lappend roots {*}$::branch_roots
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend roots [[$inst findITerm GCLK] getNet] }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [join [lmap net $roots {$net getName}]]]
