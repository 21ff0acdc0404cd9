# CHANNEL BLOCKAGES
# The detailed placer takes a partial blockage for a hard one and then cannot
# legalize the tie cells and registers at the SRAM pins, so the channel
# blockages that steered global placement are lifted here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# SRAM READ REGISTERS
foreach register $::pin_registers {
  $register setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# HEAD BROADCAST
# The queue head feeds every track, and the logic of each track spreads across
# the matcher, so the select of each track's probe mux, behind head_valid,
# drives 80 gates up to 1 mm apart. Timing repair left chains of sg13g2_buf_1
# there (1.4 ns from the select to the mux). Each net in the head's fanout,
# three gates deep, with more than 16 loads is rebuilt as a tree: a buffer
# beside the driver, over levels of at most eight buffers, each at the middle
# of its loads and sized for them. A load that leads on to another such net
# stays on the first buffer.
set tree_depth 3
set tree_min_loads 16
set ::tree_wire_ff_per_um 0.2
set ::tree_pin_ff 4.0
set ::tree_masters {{25 sg13g2_buf_2} {60 sg13g2_buf_4} {130 sg13g2_buf_8} {1e9 sg13g2_buf_16}}
set ::tree_block $block
set ::tree_buffers 0

# The loads of a net past any buffers on it, those buffers, and the scan
# inputs, which stay on the net since only shift times them.
proc net_loads {net} {
  set loads {}
  set buffers {}
  set scan {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      lappend scan $iterm
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [net_loads [[$inst findITerm X] getNet]] more deeper deeper_scan
      lappend loads {*}$more
      lappend buffers {*}$deeper
      lappend scan {*}$deeper_scan
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers $scan]
}

# Width, height and centre of the box around some pins, in database units.
proc pin_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  return [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# A buffer at x, y driving the pins, sized for their load.
proc tree_buffer {iterms x y} {
  set micron [$::tree_block getDbUnitsPerMicron]
  lassign [pin_box $iterms] dx dy
  set load [expr {[llength $iterms] * $::tree_pin_ff + double($dx + $dy) / $micron * $::tree_wire_ff_per_um}]
  foreach entry $::tree_masters {
    lassign $entry limit name
    if {$load <= $limit} break
  }
  set master [[ord::get_db] findMaster $name]
  set buffer [odb::dbInst_create $::tree_block $master "head_tree_buffer_$::tree_buffers"]
  set net [odb::dbNet_create $::tree_block "head_tree_net_$::tree_buffers"]
  incr ::tree_buffers
  [$buffer findITerm X] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Groups of at most eight pins, split across the longer side of their box so
# that every group but the last is full.
proc tree_groups {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  lassign [pin_box $iterms] dx dy
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis [lmap iterm $iterms {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]] {
    lindex $entry 0
  }]
  set first [expr {8 * ((([llength $iterms] + 7) / 8 + 1) / 2)}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$first - 1}]]] [tree_groups [lrange $sorted $first end]]]
}

# Cone of the head registers, and its wide nets
set starts {}
foreach inst [$block getInsts] {
  if {[regexp {^u_queue\.head_(valid|data)} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend starts [[$inst findITerm Q] getNet]
  }
}
set wide [dict create]
set next_nets [dict create]
set order {}
set level $starts
for {set depth 0} {$depth <= $tree_depth} {incr depth} {
  set next {}
  foreach net $level {
    set name [$net getName]
    if {[dict exists $next_nets $name]} continue
    dict set next_nets $name {}
    lappend order $name
    set loads [lindex [net_loads $net] 0]
    if {[llength $loads] > $tree_min_loads} { dict set wide $name $net }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
          dict lappend next_nets $name [[$output getNet] getName]
        }
      }
    }
  }
  set level $next
}

# Nets that lead to a wide net further down the cone
set ::tree_leads [dict create]
foreach name [lreverse $order] {
  foreach later [dict get $next_nets $name] {
    if {[dict exists $wide $later] || [dict exists $::tree_leads $later]} { dict set ::tree_leads $name 1 }
  }
}

proc feeds_wide {iterm} {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ([dict exists $::tree_wide [[$output getNet] getName]]
        || [dict exists $::tree_leads [[$output getNet] getName]])} {
      return 1
    }
  }
  return 0
}

set ::tree_wide $wide
dict for {name net} $wide {
  lassign [net_loads $net] loads buffers scan

  # Old buffers out, scan inputs back on the driver
  foreach iterm $loads { $iterm disconnect }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  foreach iterm $scan {
    $iterm disconnect
    $iterm connect $net
  }

  # Levels of buffers up to the one beside the driver
  set through {}
  set rest {}
  foreach iterm $loads {
    if {[feeds_wide $iterm]} { lappend through $iterm } else { lappend rest $iterm }
  }
  set inputs $rest
  while {[llength $inputs] > max(1, 8 - [llength $through])} {
    set inputs [lmap group [tree_groups $inputs] {
      lassign [pin_box $group] dx dy x y
      tree_buffer $group $x $y
    }]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  lassign [$driver getAvgXY] found x y
  [tree_buffer [concat $through $inputs] $x $y] connect $net
}
utl::info FLW 1474 "Head broadcast: [dict size $wide] nets rebuilt with $::tree_buffers buffers."

# INPUT BUFFERS
# The placer draws each port buffer toward its loads, which left up to 0.21 pF
# of wire between a pin and its buffer (hwdata[18]), so the chip's driver saw
# the whole net. Each input's buffer is moved next to its pin, and the port net
# is marked dont_touch so that no repair removes the buffer or buffers the net.
# The scan inputs, stitched just now, get a new buffer there.
set core [$block getCoreArea]
set input_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]] || [$bterm getName] in $clock_ports} continue
  set sinks [$net getITerms]
  set buffer [[lindex $sinks 0] getInst]
  if {[llength $sinks] == 1 && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    incr moved
  } else {
    set buffer [odb::dbInst_create $block $input_master "input_buffer_$added"]
    set buffered [odb::dbNet_create $block "input_buffered_$added"]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr added
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}] \
    [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 1470 "Input buffers next to their pins: $moved moved, $added added."
