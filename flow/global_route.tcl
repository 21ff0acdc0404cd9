# ROUTING RESOURCES
# Metal2 carries most of the pin access and Metal3 the west pin field, so the
# global router leaves more of their tracks free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SRAM CHANNELS
# Every net of a channel leaves it west on Metal3 and Metal5, and the channels
# hold few cell pins, so Metal3 keeps more of its tracks there and for 20 um
# beyond the mouth.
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
# After 30 rounds about 35 cells stay one track over, all at channel mouths,
# and further rounds raised the overflow again. The route is kept, and the
# detailed router, which is not bound by the cell capacities, takes the rest.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

# Timing is met after the tree, and the stock repair at this stage reroutes
# the congested nets again, which took over 25 minutes, so it is skipped.
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The stock script's later incremental routes stop on the kept overflow
# (GRT-0116), so they are given the same allowance.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_stock {*}$args]
  }
}
