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
# Every net of a channel leaves it west on Metal3 and Metal5, and the channels
# hold few cell pins, so Metal3 and Metal5 keep more of their tracks there and
# for 40 um beyond the mouth. With Metal3 alone and 20 um, the route of
# 60dbcb4 ended with 11 overflow, 10 of them at the history channel's mouth
# (7 on Metal5) and one at the stagger channel's. The region stops at the
# SRAM edges: reaching 10 um over them, where the layers have no capacity,
# turned the adjustment into a capacity of millions of tracks on Metal3 and
# Metal5 (global route of 13d4850).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_ux [[$block getCoreArea] xMax]
set mouth [expr {round(40 * $micron)}]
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
  set_global_routing_region_adjustment $channel -layer Metal5 -adjustment 0.05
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
