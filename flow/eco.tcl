source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/global_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted, so that repair sees the detours of the
# congested channel mouths, which the placement estimates do not.
proc extract_and_report {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  set ::timing_table_file $::env(REPORTS_DIR)/5_4_timing_$name.txt
  uplevel #0 source flow/timing_table.tcl
}
extract_and_report before

# SNAPSHOT
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
# With extracted parasitics the resizer has no estimate for a new wire, so its
# rebuffering fails (RSZ-0075). Setup is therefore repaired by sizing and pin
# swaps only, after repair_design, whose buffers still serve slew and load.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 50 -skip_buffering -skip_gate_cloning \
  -match_cell_footprint -verbose
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose

# LEGALIZE
# Unchanged cells are locked, so that only new and resized cells move and
# the wires of their neighbours survive.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# Every net on a new, resized or moved cell, or whose pin count changed, is
# routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 985 "ECO: [dict size $touched] nets to route again."

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$::all_args
source flow/post_detail_route.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extract_and_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
