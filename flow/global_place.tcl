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
