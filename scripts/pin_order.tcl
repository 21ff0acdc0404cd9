source $::env(SCRIPTS_DIR)/util.tcl

# The routed design by default, or an earlier stage named in PDW_REPORT_STAGE.
set stage [expr {[info exists ::env(PDW_REPORT_STAGE)] ? $::env(PDW_REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# REQUIRED ORDER
# West edge, south to north, by the pin order of the acquisition block.
set groups {
  samples {clk_env smp_valid smp_data}
  stream {dsc_valid dsc_ready dsc_data dsc_track}
  triggers {trg_missing trg_anomaly trg_time}
  ahb {hclk hsel haddr htrans hwrite hsize hburst hprot hmastlock hwdata hready hreadyout hresp hrdata}
}

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

set group_of [dict create]
set group_index [dict create]
set index 0
foreach {group ports} $groups {
  foreach port $ports { dict set group_of $port $group }
  dict set group_index $group $index
  incr index
}

# PINS AS BUILT
set west {}
set failures {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [port_base $name]
  set on_west 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_west [expr {[$box xMin] == [$die xMin]}]
      set layer [[$box getTechLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[dict exists $group_of $base] && !$on_west} { lappend failures "$name is not on the west edge" }
  if {!$on_west} continue
  if {![dict exists $group_of $base]} {
    lappend failures "$name is on the west edge but in no group"
    continue
  }
  lappend west [list $y $name [dict get $group_of $base] $layer]
}
set west [lsort -integer -index 0 $west]

# ORDER CHECK
# Groups follow each other without interleaving, and bus bits rise northward.
set previous_group ""
set previous_bit {}
set counts [dict create]
foreach entry $west {
  lassign $entry y name group
  if {$previous_group ne "" && [dict get $group_index $group] < [dict get $group_index $previous_group]} {
    lappend failures "$name ($group) lies north of the $previous_group group"
  }
  set previous_group $group
  dict incr counts $group
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $previous_bit $base] && $bit < [dict get $previous_bit $base]} {
      lappend failures "$name lies north of a higher bit"
    }
    dict set previous_bit $base $bit
  }
}

# TABLE
set table [open $::env(REPORTS_DIR)/west_pins.tsv w]
puts $table "position\tport\tgroup\tlayer\ty_um"
set position 0
foreach entry $west {
  lassign $entry y name group layer
  puts $table [format "%d\t%s\t%s\t%s\t%.3f" $position $name $group $layer [expr {double($y) / $micron}]]
  incr position
}
close $table

foreach {group ports} $groups {
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  set first [lsearch -exact -index 2 $west $group]
  set last [lsearch -exact -index 2 -all $west $group]
  set span [expr {[llength $last] ? [format "%.1f to %.1f um" \
    [expr {double([lindex $west $first 0]) / $micron}] [expr {double([lindex $west [lindex $last end] 0]) / $micron}]] : "-"}]
  utl::info FLW 965 "West edge $group: $count pins, $span."
}
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  utl::error FLW 966 "[llength $failures] west-edge pin order checks failed."
}
utl::info FLW 967 "West edge: [llength $west] pins in the required order, written to west_pins.tsv."
