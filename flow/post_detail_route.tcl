# ANTENNAS
# Each round takes the fill cells out, so that the detailed placer finds room
# for the diodes, puts the fill back, and routes again. detail_route.tcl keeps
# the router's arguments in all_args at the top level.
set rounds 0
while {[check_antennas] && $rounds < $::env(PDW_ANTENNA_ROUNDS)} {
  incr rounds
  remove_fillers
  if {![repair_antennas]} {
    utl::warn FLW 980 "Antenna round $rounds inserted no diode."
    filler_placement $::env(FILL_CELLS)
    break
  }
  global_connect
  filler_placement $::env(FILL_CELLS)
  check_placement
  detailed_route {*}$::all_args
}
utl::info FLW 981 "Antenna repair after detailed routing: $rounds rounds."
