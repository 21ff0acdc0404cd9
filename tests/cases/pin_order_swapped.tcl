# Deliberate test fault: smp_data[3] and smp_data[4] trade places on the west
# edge, in a copy of the database, which the pin order check must reject.
read_db $::env(PDW_PIN_SOURCE_DB)
set block [ord::get_db_block]

set places {}
foreach name {smp_data[3] smp_data[4]} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend places [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
lassign $places first second
odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
write_db $::env(PDW_PIN_DB)
