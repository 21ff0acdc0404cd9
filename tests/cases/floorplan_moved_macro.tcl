# Deliberately bad floorplan: the stagger SRAM is moved 40 um north into the
# channel it shares with the interval SRAM, which the floorplan check must reject.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_stag_ram*u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 40 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
  }
}
