# SCAN CHAINS
# Chains are stitched by location once global placement has settled. Each
# chain stays inside one clock domain, so no lockup latches are needed, and the
# chains of a domain have equal lengths within one register.
set chain_count $::env(PDW_SCAN_CHAINS)
set domains {clk_env clk_pri hclk}
set band_um 15.0

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# The clock port behind a register, traced through buffers, clock gates and
# the functional side of each clock mux.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      set iterm [$inst findITerm A0]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set iterm $candidate }
      }
      if {$iterm eq ""} { return "" }
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands, south to north or north to south.
proc serpentine {registers band upward} {
  set keyed {}
  foreach inst $registers {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer $order -index 0 $keyed] {lindex $entry 2}]
}

# REGISTERS BY DOMAIN
set members [dict create]
foreach domain $domains { dict set members $domain {} }
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $members $root]} {
    utl::error FLW 931 "Scan register [$inst getName] is clocked from '$root', outside the functional domains."
  }
  dict lappend members $root $inst
}

# CHAINS PER DOMAIN
# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are longest, which keeps the longest chain short.
set shares [dict create]
foreach domain $domains { dict set shares $domain 1 }
for {set assigned [llength $domains]} {$assigned < $chain_count} {incr assigned} {
  set longest ""
  set longest_length -1
  foreach domain $domains {
    set length [expr {double([llength [dict get $members $domain]]) / [dict get $shares $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# ORDER
# A domain's registers are cut west to east into strips of equal count. Each
# chain climbs the west half of its strip and returns down the east half, so
# that both ends lie near the south edge where the scan ports are.
set band [expr {round($band_um * $micron)}]
set chains {}
foreach domain $domains {
  set count [dict get $shares $domain]
  set by_x [lsort -integer -index 0 [lmap inst [dict get $members $domain] {list [lindex [center $inst] 0] $inst}]]
  set size [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set registers [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
    set half [expr {[llength $registers] / 2}]
    set chain [concat [serpentine [lrange $registers 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $registers $half end] $band 0]]
    lappend chains [list $domain $chain]
  }
}

# STITCH
# A tie cell or buffer left without a load is removed, with the tie behind it.
proc release_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      foreach driver $drivers { release_driver $driver }
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $::env(PDW_SCAN_CHAIN_FILE) w]
puts $report "chain\tdomain\tposition\tinstance"
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $report "$index\t$domain\t$position\t[$inst getName]"
    incr position
  }

  # The constant that held scan_out low gives way to a buffer from the last register.
  set output [port_net $block "scan_out\[$index\]"]
  foreach iterm [$output getITerms] {
    $iterm disconnect
    release_driver [$iterm getInst]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output
  lassign [center [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  utl::info FLW 932 "Scan chain $index: $domain, [llength $chain] registers."
  incr index
}
close $report

# The new buffers need their supply pins on the grid.
global_connect
