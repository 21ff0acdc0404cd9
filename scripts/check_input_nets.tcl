# BOUND
# The chip's driver must see the buffer beside each input pin, not the wire to
# its loads. Legalization beside the west pin field moves the buffers up to
# about 35 um from their pins, and 40 um of wire is under 10 fF. Clock ports
# are left out, since their nets are the roots of the clock tree.
set bound_um 40.0
set clock_ports {clk_env clk_pri hclk tck}

# A bad case from tests/cases, named in PDW_INPUT_NETS_PATCH, alters the database first.
read_db $::env(PDW_INPUT_NETS_DB)
if {[info exists ::env(PDW_INPUT_NETS_PATCH)] && $::env(PDW_INPUT_NETS_PATCH) ne ""} {
  puts "Applying $::env(PDW_INPUT_NETS_PATCH)"
  source $::env(PDW_INPUT_NETS_PATCH)
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# NET LENGTHS
# Half the perimeter of the box around the pin and every cell pin on the net.
set lengths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  lassign [$bterm getFirstPinLocation] found x0 y0
  set x1 $x0
  set y1 $y0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set length [expr {double($x1 - $x0 + $y1 - $y0) / $micron}]
  lappend lengths [list [$bterm getName] $length [llength [$net getITerms]]]
}
set lengths [lsort -real -decreasing -index 1 $lengths]

# VERDICT
set failures 0
foreach entry $lengths {
  lassign $entry port length sinks
  if {$length > $bound_um} {
    puts [format "FAIL %s: %.1f um to %d cell pins" $port $length $sinks]
    incr failures
  }
}
foreach entry [lrange $lengths 0 4] {
  lassign $entry port length sinks
  puts [format "  %s: %.1f um to %d cell pins" $port $length $sinks]
}
if {![llength $lengths]} {
  utl::error FLW 1471 "No input port nets found."
}
if {$failures} {
  utl::error FLW 1472 "Input nets: $failures of [llength $lengths] are longer than $bound_um um."
}
utl::info FLW 1473 [format "Input nets: all %d within %.0f um, longest %.1f um." \
  [llength $lengths] $bound_um [lindex $lengths 0 1]]
