# TARGETS
set outline_die_um {1543.68 2309.58}
set aspect_range {1.49 1.51}
set utilization_range {50.0 58.0}
set halo_um 10.0
set channel_range_um {78.0 100.0}
set west_pitch_range_um {4.5 5.5}
set west_layer Metal3
set south_layer Metal2
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chain_count 8
set column {
  {u_queue_ram0 u_queue_ram1}
  {u_queue_ram2 u_queue_ram3}
  {u_stag_ram u_ival_ram}
  {u_hist_ram0 u_hist_ram1}
}
set west_groups {
  {clk_env smp_valid smp_data}
  {dsc_valid dsc_ready dsc_data dsc_track}
  {trg_missing trg_anomaly trg_time}
  {hclk hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready hreadyout hresp hrdata}
}
set south_ports {clk_pri tck rst_env_n rst_pri_n hresetn test_mode scan_en occ_env_fire occ_pri_fire scan_in scan_out}

# A bad case from tests/cases, named in PDW_FLOORPLAN_PATCH, alters the database first.
read_db $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PDW_FLOORPLAN_PATCH)] && $::env(PDW_FLOORPLAN_PATCH) ne ""} {
  puts "Applying $::env(PDW_FLOORPLAN_PATCH)"
  source $::env(PDW_FLOORPLAN_PATCH)
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set figures {}

proc fail {text} {
  lappend ::failures $text
}

proc um {value} {
  return [expr {double($value) / $::micron}]
}

# UTILIZATION
# Cells and macros over the core, fill left out: at the start from the
# floorplan database, which the target applies to, and after placement.
proc utilization {block} {
  set micron [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_floorplan.odb
lassign [utilization [[$start_db getChip] getBlock]] start_percent cells macros core_area
lassign [utilization $block] placed_percent placed_cells
lappend figures [format "utilization %.1f%% at the start (cells %.0f um2, macros %.0f um2, core %.0f um2), %.1f%% placed" \
  $start_percent $cells $macros $core_area $placed_percent]
lassign $utilization_range low high
if {$start_percent < $low || $start_percent > $high} {
  fail [format "starting utilization %.1f%% outside %.0f to %.0f%%" $start_percent $low $high]
}

# OUTLINE
# The die of the frozen RTL, 3:2 with the west side long
lassign $outline_die_um die_width die_height
set aspect [expr {double([$core dy]) / [$core dx]}]
lappend figures [format "die %.2f x %.2f um, core %.2f x %.2f um, west edge %.3f times the south edge" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $aspect]
if {abs([um [$die dx]] - $die_width) > 0.005 || abs([um [$die dy]] - $die_height) > 0.005} {
  fail [format "die %.2f x %.2f um, not the outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]
}
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} {
  fail [format "core aspect %.3f outside %.2f to %.2f" $aspect $low $high]
}

# MACRO COLUMN
proc find_macro {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${name}.*u_macro" [$inst getName]]} { return $inst }
  }
  fail "no SRAM for $name"
  return ""
}

# The signal pins of every SRAM lie on one edge; after orientation it faces north or south.
proc pin_side {inst} {
  set master [$inst getMaster]
  set bottom 0
  set top 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} { incr bottom } elseif {[$box yMax] == [$master getHeight]} { incr top }
  }
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  return [expr {($bottom >= $top) != $flipped ? "south" : "north"}]
}

# Each macro keeps a halo on its west side and beyond its back.
proc keep_out {inst halo} {
  set box [$inst getBBox]
  set south [expr {[pin_side $inst] eq "north" ? $halo : 0}]
  set north [expr {[pin_side $inst] eq "south" ? $halo : 0}]
  return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] [$box xMax] [expr {[$box yMax] + $north}]]
}

set halo [expr {round($halo_um * $micron)}]
set previous_top [$core yMin]
set keep_outs {}
set channels {}
foreach pair $column {
  lassign $pair lower_name upper_name
  set lower [find_macro $block $lower_name]
  set upper [find_macro $block $upper_name]
  if {$lower eq "" || $upper eq ""} continue
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  lappend keep_outs [keep_out $lower $halo] [keep_out $upper $halo]
  foreach inst [list $lower $upper] {
    if {[[$inst getBBox] xMax] != [$core xMax]} { fail "[$inst getName] is not flush with the east core edge" }
  }
  if {[$lower_box yMin] < $previous_top} { fail "$lower_name is out of the south to north order" }
  if {[pin_side $lower] ne "north" || [pin_side $upper] ne "south"} {
    fail "$lower_name and $upper_name do not face their pins toward the channel"
  }
  set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  lassign $channel_range_um low high
  if {$channel < $low || $channel > $high} {
    fail [format "channel between %s and %s is %.1f um" $lower_name $upper_name $channel]
  }
  lappend channels [list [expr {max([$lower_box xMin], [$upper_box xMin])}] [$lower_box yMax] [$core xMax] [$upper_box yMin]]
  set previous_top [$upper_box yMax]
}

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { incr intruders }
  }
}
if {$intruders} { fail "$intruders cells inside a macro halo" }
foreach area $channels {
  lassign $area x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
      set used [expr {$used + [um [$cell getDX]] * [um [$cell getDY]]}]
    }
  }
  lappend figures [format "channel at y %.0f um: %.0f%% of its area in cells" [um $y0] \
    [expr {100.0 * $used / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]]
}

# PINS
proc expand_port {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[string first "${name}\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_box {block port} {
  set pins [[$block findBTerm $port] getBPins]
  if {![llength $pins]} { return "" }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

set expected {}
foreach group $west_groups {
  foreach name $group { lappend expected {*}[expand_port $block $name] }
}
set last_y -1
foreach port $expected {
  set box [pin_box $block $port]
  if {$box eq ""} { fail "$port has no pin"; continue }
  if {[$box xMin] != [$die xMin]} { fail "$port is not on the west edge" }
  if {[[$box getTechLayer] getName] ne $west_layer} { fail "$port is not on $west_layer" }
  set y [$box yMin]
  if {$y <= $last_y} { fail "$port is out of the south to north order" }
  set last_y $y
}
set steps {}
set previous ""
foreach port $expected {
  set box [pin_box $block $port]
  if {$box eq ""} continue
  if {$previous ne ""} { lappend steps [expr {[$box yMin] - $previous}] }
  set previous [$box yMin]
}
set pitch [um [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]]
lappend figures [format "west edge: %d pins, median pitch %.2f um" [llength $expected] $pitch]
lassign $west_pitch_range_um low high
if {$pitch < $low || $pitch > $high} { fail [format "west pin pitch %.2f um" $pitch] }

set south {}
foreach name $south_ports { lappend south {*}[expand_port $block $name] }
foreach port $south {
  set box [pin_box $block $port]
  if {$box eq ""} { fail "$port has no pin"; continue }
  if {[$box yMin] != [$die yMin]} { fail "$port is not on the south edge" }
  if {[[$box getTechLayer] getName] ne $south_layer} { fail "$port is not on $south_layer" }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {[llength $expected] + [llength $south] != $signal_ports} { fail "some signal ports belong to no pin group" }

# LAYERS
# Signals stay at or below Metal5, supplies leave on TopMetal1 and nothing uses TopMetal2.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_signal_layer} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)" }
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} { fail "MIN_ROUTING_LAYER is not a routing layer" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} { fail "supply pin [$bterm getName] on [$layer getName]" }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] uses TopMetal2"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through any buffers the
# repairs added. Every register on it must share one clock domain, and no
# synchronizer or clock controller register may be on it.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# The scan register or port that a net reaches through buffers and delay
# cells, which the repairs may have put on both the chain and the functional
# loads of the same output.
proc next_on_chain {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list register $inst]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return [list end [llength $found]]
}

set on_chain [dict create]
set lengths [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$index\] drives nothing"; continue }
  set net [$bterm getNet]
  set domains {}
  set length 0
  while 1 {
    lassign [next_on_chain $net] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} { fail "chain $index ends on $item" }
      break
    }
    if {$kind eq "end"} { fail "chain $index reaches $item successors after $length registers"; break }
    set name [$item getName]
    if {[dict exists $on_chain $name]} { fail "chain $index loops back to $name"; break }
    dict set on_chain $name $index
    if {[string match u_clk.* $name] || [string match *sync_stage* $name] || [regexp {(^|\.)u_sync} $name]} {
      fail "chain $index holds $name"
    }
    set domain [clock_root [$item findITerm CLK]]
    if {$domain ni $domains} { lappend domains $domain }
    set net [[$item findITerm Q] getNet]
    incr length
  }
  if {[llength $domains] != 1} { fail "chain $index spans the domains $domains" }
  dict lappend lengths [lindex $domains 0] $length
  lappend figures "chain $index: [lindex $domains 0], $length registers"
}
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains of $domain are unbalanced: $counts"
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    fail "scan register [$inst getName] is on no chain"
  }
}

# VERDICT
foreach figure $figures { puts "  $figure" }
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  utl::error FLW 951 "Floorplan check: [llength $failures] failures."
}
utl::info FLW 952 "Floorplan check passed."
