# ROUTING RESOURCES
# Metal2 carries most of the pin access and Metal3 the west pin field, so the
# global router leaves some of their tracks free for the detailed router. With
# 0.65 and 0.5 here, 34 cells stayed over and 1,295 nets took detours of over
# 300 um; with 0.45 and 0.3 none stayed over and 731 did.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM CHANNELS
# Over each channel between two facing SRAMs and 20 um west of its mouth,
# Metal3 gets a region adjustment of 0.15. set_global_routing_region_adjustment
# takes its fraction off what the layer adjustment leaves, so this keeps fewer
# Metal3 tracks there, not more: the tree stage's database of c89da2b had
# 568,896 Metal3 resources with it and 583,206 without it. On the placement
# of 60dbcb4 the runs with it read better all the same: the tree stage's trial
# route put the clk_pri sinks at 2.188 to 2.655 ns with it and at 2.546 to
# 3.016 ns without it (the history snapshot gate's leaves latest, over the
# 2.7 ns insertion limit), and the global route read clk_pri setup at
# -0.456 ns with 11 cells of overflow at the history channel's mouth, against
# -1.125 ns with none (8a77a45). The region widened to 40 um with Metal5 at
# 0.05 as well (13d4850) reached over the SRAMs and read millions of tracks on
# both layers, and that route was stopped.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_ux [[$block getCoreArea] xMax]
set mouth [expr {round(20 * $micron)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach lower $macros {
  if {[$lower getOrient] ne "MX"} continue
  set lower_box [$lower getBBox]
  set upper_box ""
  foreach upper $macros {
    set box [$upper getBBox]
    if {[$upper getOrient] ne "R0" || [$box yMin] < [$lower_box yMax]} continue
    if {$upper_box eq "" || [$box yMin] < [$upper_box yMin]} { set upper_box $box }
  }
  if {$upper_box eq ""} continue
  set x0 [expr {max([$lower_box xMin], [$upper_box xMin]) - $mouth}]
  set channel [lmap value [list $x0 [$lower_box yMax] $core_ux [$upper_box yMin]] {expr {double($value) / $micron}}]
  set_global_routing_region_adjustment $channel -layer Metal3 -adjustment 0.15
}

# ROUNDS
# The allowance keeps a route that ends with cells over, for the detailed
# router, which is not bound by the cell capacities, and the stock script's
# incremental routes get it too.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_stock {*}$args]
  }
}

# CORNER PARASITICS
# The calibrated layer and via values of flow/rc.tcl, which the stage has
# already read, stand here too. This hook used to overwrite them with the
# platform's values (2 ohm a via against the extraction's 20), and global route
# then read clk_pri setup at -0.091 ns where sign-off's extraction of the
# route read -0.870 ns (run of 1c15980); with the calibrated values the same
# global route reads -0.708 ns (35 endpoints), so the repair at this stage
# works on the paths that the route will fail.
