# Deliberately bad floorplan: the die is 100 um wider on the east side than
# the outline, which the floorplan check must reject.
set block [ord::get_db_block]
set die [$block getDieArea]
set grow [expr {100 * [$block getDbUnitsPerMicron]}]
set wide_die [odb::Rect]
$wide_die init [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]
$block setDieArea $wide_die
