# PIN GROUPS
# West edge, south to north, in the pin order of the acquisition block. Bus
# bits run from bit 0 upward.
set west_groups {
  {clk_env smp_valid smp_data}
  {dsc_valid dsc_ready dsc_data dsc_track}
  {trg_missing trg_anomaly trg_time}
  {hclk hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready hreadyout hresp hrdata}
}
set west_layer Metal3
set group_gap 4

# South edge, west to east, under the logic field.
set south_ports {clk_pri tck rst_env_n rst_pri_n hresetn test_mode scan_en occ_env_fire occ_pri_fire scan_in scan_out}
set south_layer Metal2
set south_start_um 60.0
set south_pitch_um 14.4

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# Port names for a scalar or every bit of a bus, lowest bit first.
proc expand_port {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[string first "${name}\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 911 "Port $name not found."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc track_step {tech layer} {
  return [[$tech findLayer $layer] getPitch]
}

# WEST EDGE
set west_pins {}
set slots 0
foreach group $west_groups {
  if {[llength $west_pins]} { incr slots $group_gap }
  foreach name $group {
    foreach port [expand_port $block $name] {
      lappend west_pins [list $port $slots]
      incr slots
    }
  }
}
set west_step [track_step $tech $west_layer]
set west_pitch [expr {double([$core dy]) / $slots}]
foreach pin $west_pins {
  lassign $pin port slot
  set y [expr {[$core yMin] + ($slot + 0.5) * $west_pitch}]
  set y [expr {round($y / $west_step) * $west_step}]
  place_pin -pin_name $port -layer $west_layer -location [list 0 [expr {double($y) / $micron}]] \
    -pin_size {1.0 0.3} -force_to_die_boundary
}
utl::info FLW 912 [format "West edge: %d pins at a pitch of %.2f um." [llength $west_pins] \
  [expr {$west_pitch / $micron}]]

# SOUTH EDGE
set south_step [track_step $tech $south_layer]
set x [expr {[$core xMin] + round($south_start_um * $micron)}]
foreach name $south_ports {
  foreach port [expand_port $block $name] {
    set snapped [expr {round($x / $south_step) * $south_step}]
    place_pin -pin_name $port -layer $south_layer -location [list [expr {double($snapped) / $micron}] 0] \
      -pin_size {0.3 1.0} -force_to_die_boundary
    incr x [expr {round($south_pitch_um * $micron)}]
  }
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] && [$bterm getSigType] eq "SIGNAL"} {
    utl::error FLW 913 "Port [$bterm getName] has no pin group."
  }
}
