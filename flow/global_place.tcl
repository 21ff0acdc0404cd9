# CHANNEL BLOCKAGES
# The detailed placer takes a partial blockage for a hard one and then cannot
# legalize the tie cells and registers at the SRAM pins, so the channel
# blockages that steered global placement are lifted here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# SRAM READ REGISTERS
foreach register $::pin_registers {
  $register setPlacementStatus PLACED
}

source flow/scan_stitch.tcl

# INPUT BUFFERS
# The placer draws each port buffer toward its loads, which left up to 0.21 pF
# of wire between a pin and its buffer (hwdata[18]), so the chip's driver saw
# the whole net. Each input's buffer is moved next to its pin, and the port net
# is marked dont_touch so that no repair removes the buffer or buffers the net.
# The scan inputs, stitched just now, get a new buffer there.
set core [$block getCoreArea]
set input_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]] || [$bterm getName] in $clock_ports} continue
  set sinks [$net getITerms]
  set buffer [[lindex $sinks 0] getInst]
  if {[llength $sinks] == 1 && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    incr moved
  } else {
    set buffer [odb::dbInst_create $block $input_master "input_buffer_$added"]
    set buffered [odb::dbNet_create $block "input_buffered_$added"]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr added
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  $buffer setLocation [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}] \
    [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
}
global_connect
utl::info FLW 1470 "Input buffers next to their pins: $moved moved, $added added."
