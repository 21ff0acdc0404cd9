source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PDW_ECO_IN) 5_1_grt.sdc
source flow/global_route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Read from the extraction of flow/eco_extract.tcl, which matches sign-off's.
set base [file rootname $::env(PDW_ECO_SPEF)]
read_spef -corner slow ${base}_slow.spef
read_spef -corner fast ${base}_fast.spef
# TEST STROBES
# In shift the tester strobes every output on tck, from the register nearest
# the mean tck arrival (constraints/shift.sdc). The flow SDC gives only the
# scan outputs that strobe. hrdata, launched from the hclk tree about 0.8 ns
# before the mean, missed output hold in shift at sign-off by 0.19 ns, so the
# strobe's hold check is added here for the repair to see.
source /opt/signoff/sdc.tcl
set strobe [at_mean_arrival tck]
set_output_delay {*}$strobe -min 0.0 -add_delay \
  [get_ports -quiet {hreadyout hresp hrdata[*] dsc_valid dsc_data[*] dsc_track[*] trg_missing trg_anomaly trg_time[*]}]

set ::timing_table_file $::env(REPORTS_DIR)/5_4_timing_$::env(PDW_ECO_NAME).txt
source flow/timing_table.tcl

# SNAPSHOT
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# EDITS
# The fill comes out, and the global router follows the edits from here on.
remove_fillers
global_route -start_incremental

# GATED TREES, then REPAIRS
# A round that builds a gated tree again (flow/eco_gated.tcl) repairs nothing
# else: the new clock nets have no extracted parasitics yet, so the timer
# would read the arrivals behind them without their wire.
source flow/eco_gated.tcl
if {$::gated_rebuilt == 0} {
  source flow/eco_repair.tcl
}

# LEGALIZE
# Unchanged cells are locked, so that only new, resized and moved cells
# move and the wires of their neighbours survive.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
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

# GLOBAL ROUTE
# The detailed route runs in a session of its own (flow/eco_route.tcl). In
# this session the detailed router would take the global router's pin
# connections from memory, and at pins off the track grid (block ports,
# SRAM pins) those are not orthogonal: it stopped with DRT-1010 on nets that
# the repair had not touched (runs record, repair after routing).
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(PDW_ECO_NAME).rpt
orfs_write_db $::env(RESULTS_DIR)/$::env(PDW_ECO_NAME)_grt.odb
