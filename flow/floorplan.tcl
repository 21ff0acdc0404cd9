# MACRO COLUMN
# The SRAMs stand in one column on the east edge of the core, south to north,
# in facing pairs with their pin edges toward a channel between them. The
# history pair stands against the north core edge, so that the matcher has the
# full core width between it and the stagger pair. Stacked on the others, it
# left a 740 um corridor that every matcher net between the middle and the
# north of the core had to cross.
set south_pairs {
  {u_queue_ram0 u_queue_ram1}
  {u_queue_ram2 u_queue_ram3}
  {u_stag_ram u_ival_ram}
}
set north_pair {u_hist_ram0 u_hist_ram1}
set channel_um 80.0
set north_channel_um 95.0   ;# 270 nets leave the history channel to the west
set back_gap_um 10.0
set halo_um 10.0
set channel_density 30.0

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_ly [$core yMin]
set core_uy [$core yMax]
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

# PIN EDGES ON THE ROUTING GRID
# A routing cell that a macro edge cuts loses its vertical capacity in the
# global router, and pins inside it cannot be reached. Each pin edge therefore
# lies 1 um past a cell boundary, so that the cell holding the pins is open.
# Routing cells are 15 Metal2 tracks square, counted from the die origin.
# The flow sources this script inside a procedure, so the values that the
# procedures below share are global.
set metal2_x [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal2]] getGridX]
set ::gcell [expr {15 * ([lindex $metal2_x 1] - [lindex $metal2_x 0])}]
set pin_offset [expr {round(1.0 * $micron)}]
set channel [expr {round($channel_um * $micron)}]

# Nearest value at or beyond a limit that lies offset past a cell boundary,
# rounding up with ceil and down with floor.
proc on_grid {value offset rounding} {
  return [expr "int(${rounding}(double($value - $offset) / $::gcell)) * $::gcell + $offset"]
}

# Places a pair with the lower macro's pin edge at channel_ly, the lower one
# facing north and the upper one south.
proc place_pair {pair channel_ly channel pin_offset} {
  set block [ord::get_db_block]
  set core_ux [[$block getCoreArea] xMax]
  lassign $pair lower_name upper_name
  set lower [find_macro $block $lower_name]
  set upper [find_macro $block $upper_name]
  set lower_master [$lower getMaster]
  set upper_master [$upper getMaster]

  $lower setOrient [expr {[pin_edge $lower_master] eq "bottom" ? "MX" : "R0"}]
  $lower setLocation [expr {$core_ux - [$lower_master getWidth]}] [expr {$channel_ly - [$lower_master getHeight]}]
  $lower setPlacementStatus FIRM

  set upper_y [on_grid [expr {$channel_ly + $channel}] -$pin_offset ceil]
  $upper setOrient [expr {[pin_edge $upper_master] eq "bottom" ? "R0" : "MX"}]
  $upper setLocation [expr {$core_ux - [$upper_master getWidth]}] $upper_y
  $upper setPlacementStatus FIRM

  set channel_lx [expr {$core_ux - max([$lower_master getWidth], [$upper_master getWidth])}]
  return [list $lower $upper $channel_lx $channel_ly $upper_y]
}

set placed {}
set y $core_ly
foreach pair $south_pairs {
  set lower_height [[[find_macro $block [lindex $pair 0]] getMaster] getHeight]
  set entry [place_pair $pair [on_grid [expr {$y + $lower_height}] $pin_offset ceil] $channel $pin_offset]
  lappend placed $entry
  set upper [lindex $entry 1]
  set y [expr {[[$upper getBBox] yMax] + round($back_gap_um * $micron)}]
}

# The north pair is placed from the top: its upper macro as high as the grid
# allows, and its lower macro one channel below.
set upper_name [lindex $north_pair 1]
set upper_height [[[find_macro $block $upper_name] getMaster] getHeight]
set upper_y [on_grid [expr {$core_uy - $upper_height}] -$pin_offset floor]
set north_channel [expr {round($north_channel_um * $micron)}]
set channel_ly [on_grid [expr {$upper_y - $north_channel}] $pin_offset floor]
lappend placed [place_pair $north_pair $channel_ly $north_channel $pin_offset]

# ROWS AT THE MACRO EDGES
# A standard-cell row whose edge lies under 3 um from an SRAM edge leaves its
# NWell closer than the kit's NW.b1 (1.8 um between NWell regions of different
# nets) to the SRAM's own NWell, which reaches 0.225 um past the SRAM's
# outline. Such rows are cut. With the rows cut at the outline alone, the last
# row under u_queue_ram1 ended 1.6 um short of the SRAM's NWell (runs record,
# detailed routing). With the rows cut in y alone, a row that ended at an
# SRAM's west edge 1.85 um below its bottom still left 1.7 um between NWell
# corners there (runs record, repair after routing), so rows stop 3 um short
# of the SRAM's sides too, where the 10 um keep-out holds no cell anyway.
cut_rows -halo_width_x 3.0 -halo_width_y 3.0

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
    odb::dbBlockage_create $block [expr {[$lower_box xMin] - $halo}] [expr {max($core_ly, [$lower_box yMin] - $halo)}] \
      $core_ux [$lower_box yMin]
  }
  odb::dbBlockage_create $block [expr {[$upper_box xMin] - $halo}] [$upper_box yMax] \
    $core_ux [expr {min($core_uy, [$upper_box yMax] + $halo)}]
  set channel_blockage [odb::dbBlockage_create $block $channel_lx $channel_ly $core_ux $channel_uy]
  $channel_blockage setMaxDensity $channel_density
}

# HISTORY CHANNEL MOUTH
# The nets that leave the history channel turn west and south at its mouth.
# Filled there with general logic, the mouth pushed those nets across the
# history SRAMs, where the SRAMs leave no vertical capacity (runs record,
# design repairs in layout). Partial blockages west of the pair and below the
# lower SRAM's west end hold the field there to 40% in global placement; like
# the channel blockages they are lifted after it.
set mouth_um 150.0
set mouth_density 40.0
set mouth [expr {round($mouth_um * $micron)}]
lassign [lindex $placed end] history_lower history_upper
set lower_box [$history_lower getBBox]
set upper_box [$history_upper getBBox]
set mouth_ux [expr {min([$lower_box xMin], [$upper_box xMin]) - $halo}]
set mouth_lx [expr {max([$core xMin], $mouth_ux - $mouth)}]
set mouth_ly [expr {[$lower_box yMin] - $halo}]
set west_blockage [odb::dbBlockage_create $block $mouth_lx $mouth_ly $mouth_ux $core_uy]
$west_blockage setMaxDensity $mouth_density
set south_blockage [odb::dbBlockage_create $block $mouth_lx [expr {max($core_ly, $mouth_ly - $mouth)}] \
  [expr {[$lower_box xMin] + $mouth}] $mouth_ly]
$south_blockage setMaxDensity $mouth_density

# PINS AND SCAN
source flow/pins.tcl
source flow/scan_replace.tcl

# TIE CELLS
source flow/ties.tcl
