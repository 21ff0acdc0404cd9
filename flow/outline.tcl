# OUTLINE
# The core was sized from the synthesized netlist of the frozen RTL for a
# starting utilization of 53% (cells and SRAMs over the core), with the west
# edge 1.5 times the south edge; it is now fixed at that size (below). Synthesis buffers, which this stage removes, are left out, and every
# register is counted at the size of its scan twin.
set utilization 0.53
set aspect 1.5
set margin_sites 21
set margin_rows 3

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} continue
  if {[string match sg13g2_dfrbp* $name]} {
    set master [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} $name]]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

# The specification's limits fix the die at the outline that this rule gave
# the frozen RTL: 1,543.68 x 2,309.58 um. Later RTL (the width-limit rule)
# adds cells, so the rule alone would now give a slightly larger die; the
# core stays at the frozen size and the log gives the utilization it holds.
set core_width 1523.52
set core_height 2286.90
set rule_area [expr {$area / $utilization}]
utl::info FLW 903 [format "The 53%% rule gives a core of %.0f um2; the fixed core of %.0f um2 starts at %.1f%%." \
  $rule_area [expr {$core_width * $core_height}] [expr {100.0 * $area / ($core_width * $core_height)}]]
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 901 [format "Outline from %.0f um2 of cells and SRAMs: core %.2f x %.2f um, die %s." \
  $area $core_width $core_height $::env(DIE_AREA)]
