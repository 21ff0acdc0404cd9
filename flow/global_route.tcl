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
# Sign-off takes the slow corner's extracted capacitance 12% above the
# extraction and the fast corner's 12% below (the capacitance unit of its
# SPEF). The platform's wire values follow the extraction itself, so the
# estimates from here on get the same scale at each corner, and the repair
# after global routing aims at what sign-off will read. The values are read
# from the platform's own file and only rescaled.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} continue
    set scaled {}
    set next_is_cap 0
    foreach word $words {
      lappend scaled [expr {$next_is_cap ? $word * $scale : $word}]
      set next_is_cap [expr {$word eq "-capacitance"}]
    }
    set words $scaled
    $command {*}$words -corner $corner
  }
}
