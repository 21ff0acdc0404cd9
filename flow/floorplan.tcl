# MACRO COLUMN
# The SRAMs stand in one column on the east edge of the core, south to north,
# in facing pairs with their pin edges toward a channel between them.
set column {
  {u_queue_ram0 u_queue_ram1}
  {u_queue_ram2 u_queue_ram3}
  {u_stag_ram u_ival_ram}
  {u_hist_ram0 u_hist_ram1}
}
set channel_um 80.0
set back_gap_um 10.0
set halo_um 10.0
set channel_density 30.0

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_ly [$core yMin]
set core_ux [$core xMax]

proc find_macro {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}.*u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one SRAM for $name, found [llength $found]."
  }
  return [lindex $found 0]
}

# Which edge of the master carries the signal pins, from its LEF geometry.
proc pin_edge {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} { incr low } elseif {[$box yMax] == [$master getHeight]} { incr high }
  }
  return [expr {$low >= $high ? "bottom" : "top"}]
}

proc snap_up {value origin step} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

# Lower macro of a pair faces north and the upper one south.
set y $core_ly
set placed {}
foreach pair $column {
  lassign $pair lower_name upper_name
  set lower [find_macro $block $lower_name]
  set upper [find_macro $block $upper_name]
  set lower_master [$lower getMaster]
  set upper_master [$upper getMaster]
  set lower_orient [expr {[pin_edge $lower_master] eq "bottom" ? "MX" : "R0"}]
  set upper_orient [expr {[pin_edge $upper_master] eq "bottom" ? "R0" : "MX"}]

  $lower setOrient $lower_orient
  $lower setLocation [expr {$core_ux - [$lower_master getWidth]}] $y
  $lower setPlacementStatus FIRM

  set channel_ly [expr {$y + [$lower_master getHeight]}]
  set upper_y [snap_up [expr {$channel_ly + round($channel_um * $micron)}] $core_ly $row_height]
  $upper setOrient $upper_orient
  $upper setLocation [expr {$core_ux - [$upper_master getWidth]}] $upper_y
  $upper setPlacementStatus FIRM

  set channel_lx [expr {$core_ux - max([$lower_master getWidth], [$upper_master getWidth])}]
  lappend placed [list $lower $upper $channel_lx $channel_ly $upper_y]
  set y [snap_up [expr {$upper_y + [$upper_master getHeight] + round($back_gap_um * $micron)}] $core_ly $row_height]
}

# KEEP-OUTS
# A hard halo on the west side and across each pair of backs keeps cells off
# the macro edges. The channels get a partial blockage, so that they take the
# registers and delay cells at the SRAM pins but no general logic, which would
# crowd the routes out of the channel mouth.
set halo [expr {round($halo_um * $micron)}]
foreach entry $placed {
  lassign $entry lower upper channel_lx channel_ly channel_uy
  foreach inst [list $lower $upper] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]
  }
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  if {[$lower_box yMin] > $core_ly} {
    odb::dbBlockage_create $block [expr {[$lower_box xMin] - $halo}] [expr {[$lower_box yMin] - $halo}] \
      $core_ux [$lower_box yMin]
  }
  odb::dbBlockage_create $block [expr {[$upper_box xMin] - $halo}] [$upper_box yMax] \
    $core_ux [expr {[$upper_box yMax] + $halo}]
  set channel [odb::dbBlockage_create $block $channel_lx $channel_ly $core_ux $channel_uy]
  $channel setMaxDensity $channel_density
}

# PINS AND SCAN
source flow/pins.tcl
source flow/scan_replace.tcl
