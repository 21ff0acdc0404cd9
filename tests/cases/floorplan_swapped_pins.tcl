# Deliberately bad floorplan: the sample clock and the AHB clock trade places on
# the west edge, which breaks the group order the floorplan check must enforce.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set places {}
foreach port {clk_env hclk} {
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  lappend places [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
}
place_pin -pin_name clk_env -layer Metal3 -location [list 0 [lindex $places 1]] -pin_size {1.0 0.3} -force_to_die_boundary
place_pin -pin_name hclk -layer Metal3 -location [list 0 [lindex $places 0]] -pin_size {1.0 0.3} -force_to_die_boundary
