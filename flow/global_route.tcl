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
# The channels between facing SRAMs get the layer adjustments above and no
# region adjustment of their own. set_global_routing_region_adjustment takes
# its fraction off the capacity that the layer adjustment leaves, so the
# Metal3 adjustment of 0.15 over the channels, meant to keep more tracks
# there, kept fewer: the tree stage's database of c89da2b had 568,896
# Metal3 resources with it and 583,206 without it. Widened to 40 um west of
# each mouth with Metal5 at 0.05 as well, it left 568,399 and 694,867 (705,717
# without), and with the region 10 um over the SRAMs the global route of
# 13d4850 read millions of tracks on both layers and was stopped.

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
